Integration notes
=================

``slice_conceal`` is delivered as a hard block for the receiver chip in two revisions. The base revision is held to the base limits (40 ps of hold uncertainty, 1.5 ns of maximum transition) and goes to the first tapeout. The ECO revision is the same layout held to the final limits (60 ps, 1.0 ns) after a small metal and cell ECO. Both have the same outline, pins, supplies, clock tree and function. This note lists what the chip team must provide or respect around the block.

Views
-----

``make views`` writes the base revision's views into ``build/views`` and ``make views-eco`` the ECO revision's into ``build/views_eco``. Each set holds:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``slice_conceal.gds``
     - SRAM layouts merged in; no metal fill
   * - Abstract
     - ``slice_conceal.lef``
     - the same file for both revisions (same outline, pins and obstructions)
   * - Timing models
     - ``slice_conceal_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - each written in a session of its own corner, with the block's own clock latency
   * - Netlist
     - ``slice_conceal.v``
     - the final netlist, with scan, the clock tree and repair cells
   * - Parasitics
     - ``slice_conceal.spef``
     - the flow's extraction of the final layout
   * - Constraints
     - ``slice_conceal_func.sdc``, ``slice_conceal_shift.sdc``
     - one for each mode, with the revision's margins

The views of one revision must never be mixed with those of the other. The ECO revision's Liberty and SDC carry its own margins, and its netlist holds the ECO's cells.

Placement in the chip
---------------------

The block is a 4:1 strip, 4,324.80 x 1,092.42 um. The reconstruction core sits north of it and the frame-store controller south; the link depacketizer and the control processor connect on the west edge and the display engine on the east edge. Signal pins are on Metal2 (north and south edges) and Metal3 (east and west edges). The LEF gives every pin's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - North
     - Metal2
     - ``mf_`` (50), ``clk``, ``rst_n``, ``test_mode``
     - x 1,598 to 2,716
   * - South
     - Metal2
     - ``fs_`` (392)
     - x 1,597 to 2,727
   * - West
     - Metal3
     - ``tok_`` (50), ``cfg_`` (83), ``clk_cfg``, ``rst_cfg_n``, ``scan_en``, ``scan_in`` (9), ``scan_out`` (9)
     - y 282 to 718
   * - East
     - Metal3
     - ``rel_`` (39)
     - y 510 to 582

Signals use Metal1 to Metal5 inside the block. TopMetal2 is free over the whole block for the chip's grid and wiring. Every data port is registered within 160 um of its pin (``make port-distance``). The AXI4 read-data valid and write-data ready each load the registers of their whole bus, up to 450 um from the pin.

Supplies
--------

- One supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). Both are brought out as TopMetal1 vertical straps, 4.0 um wide at a pitch of 75.6 um, VDD and VSS alternating, over the whole height of the block. The LEF lists 171 pin shapes of each net on them. The chip's TopMetal2 grid joins them by vias anywhere along the straps.
- Inside, Metal1 rails join the TopMetal1 straps directly, Metal5 straps 1.0 um wide cross the cell rows and join the TopMetal1 straps, and Metal5 straps cross the SRAMs' Metal4 supply pins.
- The block's static IR drop, fed at every TopMetal1 pin shape, is 0.087% of the supply in the workload at the typical corner (route-11 and its ECO revision alike). The specification's limit of 3% covers the block and the chip's grid together, so the chip's grid may add up to 2.9% at the straps.
- Metal fill and density are left to the chip: the block's GDS has no fill, and its density was not checked.

Clocks, resets and start
------------------------

- ``clk`` (120 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each other. Both are needed in scan shift at 25 MHz.
- ``rst_n`` and ``rst_cfg_n`` are asserted asynchronously and released inside the block; either can be pulsed alone.
- The frame-store controller must reset its AXI4 side together with ``rst_n``, since transfers in flight are lost when the engine resets.
- After ``rst_n`` software must program the picture size, stride, frame-buffer bases and deadline settings and then set ``CONTROL.ENABLE``. Until then the engine drops every token and issues no frame-store transfer.

Timing at the boundary
----------------------

The block's constraints assume the external budgets of the specification: 3.3 ns on the motion-field port, 3.8 ns on AXI4, 4.6 ns on tokens and release, and 8 ns of the 20 ns ``clk_cfg`` period on the register port, each counted from the mean clock arrival at the block's port registers. The Liberty views carry the block's own clock latency: the mean ``clk`` arrival at the registers is 1.60 ns at the slow corner in the sign-off of both revisions. The views were written one corner to a session, so the fast view has the fast corner's clock-to-output.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode`` both high: chains 0 to 7 on ``clk``, 1,117 flops each, and chain 8 on ``clk_cfg``, 137 flops, ``scan_in[k]`` to ``scan_out[k]``, all on the west edge. ``scan_out`` is low while ``test_mode`` is low. ``test_mode`` bypasses the reset synchronizers, so the reset pins control every flop's reset in test. The SRAMs' BIST ports are tied off inside the block; the memories are reached only through functional logic.

ECO revision
------------

The ECO revision adds or resizes a few cells on the frozen base and reroutes their nets. Outline, pins, supplies, macros, the clock tree and function are the base's, and the ECO netlist is proved equal to the base's. On route-11 it added 11 buffers and resized one inverter, 0.019% of the base's 62,123 standard cells, to bring three nets under 1.0 ns of transition. No hold repair was needed at 60 ps. The list of changed and moved cells is in ``runs/eco_route11.rst``.
