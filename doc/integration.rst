Integration notes
=================

``slice_conceal`` is delivered as a hard block for the receiver chip in four revisions. The base revision is held to the base limits (40 ps of hold uncertainty, 1.5 ns of maximum transition) and goes to the first tapeout. The ECO revision is the same layout held to the final limits (60 ps, 1.0 ns) after a small metal and cell ECO. Both have the same outline, pins, supplies, clock tree and function. The functional-ECO revision holds the memories off in test mode, and the low-power derivative is a new layout of the same function, with the same pins and outline, at about a third of the power. This note lists what the chip team must provide or respect around the block.

Views
-----

``make views`` writes the base revision's views into ``build/views``, ``make views-eco`` the ECO revision's into ``build/views_eco``, ``make views-feco`` the functional-ECO revision's into ``build/views_feco`` and ``make views-lp`` the derivative's into ``build/views_lp``. ``make views-record`` copies the text views of all four into ``views/base``, ``views/eco``, ``views/feco`` and ``views/lp``, where they are kept under version control. Each whole sign-off compares the committed text views with those just built (Liberty within 1%). The GDS, netlist and parasitics are not committed, and their checksums are kept in ``runs/handoff.sha256``. The chip team takes these files:

.. list-table::
   :header-rows: 1

   * - View
     - Base revision
     - ECO revision
     - Functional-ECO revision
     - Low-power derivative
     - Notes
   * - Layout
     - ``build/views/slice_conceal.gds``
     - ``build/views_eco/slice_conceal.gds``
     - ``build/views_feco/slice_conceal.gds``
     - ``build/views_lp/slice_conceal.gds``
     - SRAM layouts merged in, no metal fill. The checksum in ``runs/handoff.sha256`` is taken with the write dates blanked (``scripts/gds_sum.py``), since the stream writer stamps them.
   * - Abstract
     - ``views/base/slice_conceal.lef``
     - ``views/eco/slice_conceal.lef``
     - ``views/feco/slice_conceal.lef``
     - ``views/lp/slice_conceal.lef``
     - the same outline, pins and obstructions in the first three, where only the header differs. The derivative's has the same outline, pins and pin order, with its own obstructions and pin antenna figures
   * - Timing models
     - ``views/base/slice_conceal_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - the same names under ``views/eco``
     - the same names under ``views/feco``
     - the same names under ``views/lp``
     - each written in a session of its own corner, with the block's own clock latency
   * - Netlist
     - ``build/views/slice_conceal.v``
     - ``build/views_eco/slice_conceal.v``
     - ``build/views_feco/slice_conceal.v``
     - ``build/views_lp/slice_conceal.v``
     - the final netlist, with scan, the clock tree and repair cells
   * - Parasitics
     - ``build/views/slice_conceal.spef``
     - ``build/views_eco/slice_conceal.spef``
     - ``build/views_feco/slice_conceal.spef``
     - ``build/views_lp/slice_conceal.spef``
     - the flow's extraction of the final layout, from which the timing models were written
   * - Constraints
     - ``views/base/slice_conceal_func.sdc``, ``slice_conceal_shift.sdc``
     - the same names under ``views/eco``
     - the same names under ``views/feco``
     - the same names under ``views/lp``
     - one for each mode, for timing the block flat, with the revision's margins

Each committed file's first line names the make target and the layout run that wrote it and the final DEF's sha256. The views of one revision must never be mixed with those of another. The ECO revision's Liberty and SDC carry its own margins, and its netlist holds the ECO's cells. The functional-ECO revision takes the ECO revision's margins, and its netlist adds the memory enable gates. The derivative takes the same final margins, and its netlist is its own. The fast timing model uses the kit's fast standard cells at -40 C and its fast SRAM data, which exists only at -55 C.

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
- The reconstruction core must drop the motion-field entries that it has not delivered when ``rst_n`` is asserted. The engine cannot tell such an entry from the first picture's own when both carry the same tag, so one presented after the reset would set that picture's map states and damaged count wrongly.
- After ``rst_n`` software must program the picture size, stride, frame-buffer bases and deadline settings and then set ``CONTROL.ENABLE``. Until then the engine drops every token and issues no frame-store transfer.

Timing at the boundary
----------------------

The block's constraints assume the external budgets of the specification: 3.3 ns on the motion-field port, 3.8 ns on AXI4, 4.6 ns on tokens and release, and 8 ns of the 20 ns ``clk_cfg`` period on the register port. Each budget counts from the mean clock arrival at the block's registers, so the mode SDCs name a register clock pin as each delay's reference, which only flat timing of the block can use. A chip that times the block by its Liberty model propagates its clocks to the block's clock pins, takes that arrival from the table below, and sets each port delay against the clock at the block's pin:

- input, setup: budget plus the late arrival; input, hold: the early arrival
- output, setup: budget less the early arrival; output, hold: minus the late arrival

.. list-table:: Reference clock arrival inside the block, late / early (ns)
   :header-rows: 1

   * - Corner
     - ``clk``, base
     - ``clk``, ECO
     - ``clk_cfg``, both
   * - slow 1.08 V 125 C
     - 1.564 / 1.415
     - 1.566 / 1.417
     - 0.410 / 0.371
   * - typical 1.20 V 25 C
     - 1.010 / 0.914
     - 1.011 / 0.915
     - 0.262 / 0.237
   * - fast 1.32 V -40 C
     - 0.693 / 0.627
     - 0.694 / 0.627
     - 0.176 / 0.159

The timing models carry the clock tree's latency in their clock-tree arcs and are written without on-chip variation. The chip applies the block's 5% early and late derates to them, as to its own cells. ``make model-check`` and ``make model-check-eco`` time a wrapper around the model in exactly this way at each corner and compare every port's setup and hold slack with the block's flat timing from the same database and parasitics. On route-11 and eco-route11 the model lay within 4.0 ps of flat timing at every port and corner (base, slow corner, ``cfg_rdata[3]`` setup), against a tolerance of 5 ps for the model's table lookups. Without the derates the same comparison differed by up to 53 ps.

The model is pessimistic at the outputs by the credit that flat timing takes for the clock path that a port register shares with the reference pin. A model can't give that credit back. It is at most 0.123 ns (``mf_ready``, slow corner), 0.101 ns on ``fs_``, 0.065 ns on ``rel_``, 0.039 ns on ``cfg_`` and 0.033 ns on ``tok_`` (largest of both revisions). Inputs take none.

Some figures are not carried by the model and rest on the block's own sign-off:

- The reset bounds. ``rst_n`` and ``rst_cfg_n`` are bounded by one period of their clock without clock latency. The model shows them as timing arcs against the clock, which differ from that bound.
- The clock-domain crossings of the register port. They lie inside the block, between registers, and are bounded there by ``set_max_delay``.
- ``scan_out`` in functional mode. ``test_mode`` holds it low inside the block, and case analysis can't pass through a model, so the model times it as a path.
- The minimum pulse width and period arcs of the clock pins were written but not compared.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode`` both high: chains 0 to 7 on ``clk``, 1,117 flops each, and chain 8 on ``clk_cfg``, 137 flops, ``scan_in[k]`` to ``scan_out[k]``, all on the west edge. ``scan_out`` is low while ``test_mode`` is low. ``test_mode`` bypasses the reset synchronizers, so the reset pins control every flop's reset in test.

The block has no memory test access of its own. The twelve SRAMs' BIST ports are tied off inside the block, and no scan path reaches the memories' pins apart from the functional logic. Scan controls each macro input only through the flops that start its input cone and observes each macro output only through the flops that end its output cone, so the cells between them are neither controlled nor observed through the macros. ``make memory-cones`` counts them on the final netlist, and fails if a cone starts or ends at a flop without scan. On route-11 (eco-route11 gives the same counts):

.. list-table::
   :header-rows: 1

   * - Macros
     - Input pins traced / tied
     - Input-cone cells each
     - Start flops each
     - Output-cone cells each
     - End flops each
   * - ``map.u_map0`` to ``u_map3`` (256 x 32)
     - 43 / 109
     - 316 to 347
     - 180
     - 0 to 9
     - 32
   * - ``store.u_bank0`` to ``u_bank7`` (512 x 64)
     - 140 / 142
     - 111 to 178
     - 45
     - 118 to 128
     - 54

Over all macros, counting shared cells once, the input cones hold 1,597 cells (1,406 of them buffers, inverters or delay cells) and the output cones 994 (539), together 2,591 cells or 4.17% of the 62,131 standard cells. 1,103 scan flops stand at the cones' edges, and no cone meets an input port, an output port, another macro or a flop without scan. Ten data outputs of each store bank (``A_DOUT[63]``, ``[61:58]``, ``[31]``, ``[29:26]``) have no load, so nothing observes those columns. In the base and ECO revisions the macros' enables come from functional scan flops and are not held off by ``scan_en`` or ``test_mode``, so the memories are read and written at random while the chains shift and at capture. The functional-ECO revision holds every macro's ``A_MEN`` low while ``test_mode`` is high.

For the chip's test team, in the functional-ECO revision:

- Hold ``test_mode`` high for the whole scan test, through shift and capture. No memory is then accessed, and the memories keep their contents.
- The capture flops behind each macro see its last read word from before ``test_mode`` rose, held for the whole test, or an unknown value if no read was made since power-up. Patterns must treat those flops' captured values as unknown (mask them), since the block doesn't set the held word.
- Assert ``rst_n`` and ``rst_cfg_n`` after the test, before functional use.
- The memories themselves are still tested only by functional patterns through the block's ports, as the block has no BIST access.

In the base and ECO revisions the same flops capture data that changes with every shift, and the memories' contents are lost.

ECO revision
------------

The ECO revision adds or resizes a few cells on the frozen base and reroutes their nets. Outline, pins, supplies, macros, the clock tree and function are the base's, and the ECO netlist is proved equal to the base's. On route-11 it added 11 buffers and resized one inverter, 0.019% of the base's 62,123 standard cells, to bring three nets under 1.0 ns of transition. No hold repair was needed at 60 ps. The list of changed and moved cells is in ``runs/eco_route11.rst``.

Functional-ECO revision
-----------------------

The functional-ECO revision is the ECO revision with the memories held off in test mode. It adds one ``sg13g2_nor2b_1`` beside each macro's ``A_MEN`` pin and ten ``sg13g2_buf_4`` that carry ``test_mode`` along the strip, 22 cells (0.035% of the ECO revision's instances), resizes none and moves no cell of the ECO revision. Outline, pins, supplies, macros, the clock tree and the limits are the ECO revision's, and its LEF equals the ECO revision's apart from the header line (``make lef-check-feco``). In functional mode the block behaves exactly as the ECO revision, which three proofs of the project's own and the sign-off's comparison show (specification, Functional-ECO revision). Its Liberty models and SDC differ only in the ``A_MEN`` paths, whose setup slack at the slow corner fell by at most 0.12 ns, to 1.153 ns at worst. The record is ``runs/feco_route11.rst``.


Low-power derivative
--------------------

``slice_conceal_lp`` is a new layout of the functional-ECO revision's function, made to be taken in its place (specification, Low-power derivative). Its RTL adds 77 clock gates over 5,805 data flops, 96 gates on ``clk`` and 2 on ``clk_cfg`` in all, and holds the map memories' address while no fetch is made; its clock tree was built from the registers; a downsizing stage after routing swapped about 1,300 cells off the critical paths. The figures below are from layout run lp-route7 (``runs/lp_route.rst``), with the functional-ECO revision's from feco-route11.

What stays the same, and how it was checked:

- Outline, pins, pin order, pin layers and shapes: read from the functional-ECO revision's DEF as fixed before placement, held by the sign-off's frozen check, and the LEF's boundary (size, pins in order, their shapes and places) compared with the functional-ECO revision's by ``make lef-check-lp``, which fails on a pin moved by 1 um (``make lef-check-lp-test``).
- Supplies and grid: the same TopMetal1 straps and pin shapes. The static IR drop on the workload is 0.052% (lp-route7, sign-off's ir check).
- Function at the ports: every output port and every access of the 12 memories compared cycle by cycle with the functional-ECO RTL in all 12 runs of the main bench and the 3 runs of the test-mode bench (``make lp-compare``, ``lp-port-compare``). Seven of the eleven changed units are proved equal to the functional ECO's by the equivalence tool (``make lp-proofs-proved``); the map, the extrapolator, the fetch unit and the datapath are not proved, since the proofs of the map and the datapath did not end, and the extrapolator and the fetch unit differ at outputs that the derivative holds between uses. The derivative's final netlist is proved equal to its own synthesized netlist by the sign-off. Its resets, each alone in mid-traffic and from a start with reset already low, were simulated on the final netlist (``make lp-reset-check-final``, 36 runs).
- Test mode: the memories are held off in shift and capture as in the functional-ECO revision (``make memory-off-check-lp``: no memory enabled in 4,800 shift and 9 capture cycles).

What differs, and what the chip must check with the derivative's own views:

- All views. The GDS, netlist and SPEF are new, and the LEF keeps the boundary but has its own obstructions and pin antenna figures (5,304 ``ANTENNA`` lines against the functional ECO's 5,176). The chip's DRC, LVS and antenna checks must be run again on the merged GDS, and its checksums are those of ``views/lp`` in ``runs/handoff.sha256``.
- Clock insertion. The Liberty models carry the new tree's latency, and the chip's tree must be balanced to them:

  .. list-table:: Clock insertion at the registers, min / mean / max (ns), ``make lp-clock-tree`` and ``lp-clock-tree-feco``
     :header-rows: 1

     * - Clock, corner
       - Functional ECO
       - Derivative
     * - ``clk``, slow
       - 1.310 / 1.497 / 1.677
       - 1.418 / 1.568 / 1.671
     * - ``clk``, typical
       - 0.849 / 0.966 / 1.075
       - 0.925 / 1.011 / 1.065
     * - ``clk_cfg``, slow
       - 0.384 / 0.391 / 0.397
       - 0.749 / 0.760 / 0.767
     * - ``clk_cfg``, typical
       - 0.245 / 0.249 / 0.253
       - 0.474 / 0.483 / 0.486

  ``clk_cfg`` reaches its registers about 0.37 ns later at slow, through two clock gates and five levels against three. Each clock pin now drives one buffer that stands beside the pin, so that the pin's load is a capacitance that the Liberty pin carries; the timing model then agrees with the block's flat timing within 2.8 ps at every port (``make model-check-lp``).
- Timing at the boundary. The port budgets are the same, but the mode SDCs reference other register clock pins (for example ``port.held_address[8]$_DFFE_PP_/CLK`` for the register port's inputs), so the derivative's SDCs must not be mixed with the functional ECO's. Every data port is registered within 147.5 um of its pin, with at most 0.007 ns of wire delay (``make port-distance-lp``).
- Scan. The same nine scan ports and modes, but new chains: chains 0 to 7 on ``clk`` hold 1,117 or 1,118 flops each (8,940 in all, four more than in the functional ECO), chain 8 on ``clk_cfg`` 137, in a new order. The chip's test team needs new patterns. Every clock gate is ``sg13g2_slgcp_1`` with its scan enable on ``scan_en``, so all gates are open while the chains shift, and in capture each gate follows its functional enable, which the patterns must model.
- Power. On the specification's workload at the typical corner the derivative draws 20.19 mW against 55.87 mW (lp-route7, sign-off's power check; feco-route11's whole sign-off), and 7.34 mW against 34.20 mW on the project's idle workload (``make idle-power-lp``, ``idle-power-feco``, on lp-route6's layout). The chip's supply and thermal budgets may keep the functional-ECO revision's figures, which are higher.

Memory BIST derivative
----------------------

``slice_conceal_bist`` is the low-power derivative with a memory self-test, made to be taken in its place (specification, Memory BIST derivative). The figures below are from layout run bist-route7 (``runs/bist_route.rst``), with the low-power derivative's from lp-route7.

Running the test. The chip's control processor runs it through the register port, with the registers of the interface note (Memory self-test):

#. Stop the traffic: assert and release ``rst_n`` together with the frame-store controller's reset, with the reconstruction core dropping the entries that it has not delivered. No picture is then held and no transfer is outstanding, and ``ENABLE`` and ``HELD`` read 0. Clearing ``ENABLE`` alone does not stop it, because the open picture's end is dropped with every other token, so ``STATUS`` bit 1 stays 1 and every start is refused.
#. Write ``BIST_CONTROL`` with ``START`` = 1, the macros to test in ``SELECT`` and ``INVERT`` = 0. Read ``BIST_STATUS``: ``REFUSED`` set means the engine was not idle, and nothing was started.
#. Poll ``BIST_STATUS`` until ``DONE``. The test takes 12,288 ``clk`` cycles from the start's acknowledge (102.4 us at 120 MHz, measured at gate level on the final netlist, ``make bist-gate-test``).
#. ``FAIL`` = 0 passes. Otherwise ``FAIL`` names each failing macro and ``BIST_FIRST_FAIL`` the macro, element and address of the first failing read.
#. Assert ``rst_n``, which ends the hold, and ``rst_cfg_n`` if the port's side is to be reset too; then configure and enable the engine as after power-up. No word that the test wrote is read as data.

A start with ``INVERT`` set for chosen macros makes every read of those macros fail, so the chip can check that each fail bit and the record reach it on a good memory.

Test power. With all twelve macros selected the block draws 102.15 mW at the typical corner during the test, 77.33 mW of it in the macros (9.02 mW a bank, 1.28 mW a map macro), against 20.81 mW on the workload (``make bist-gate-test``, bist-route7; nearly half of the functional registers hold unknown values in that run and count as idle, so the figure is an estimate). On the spare-cell revision's netlist, where the same run from X gives 102.64 mW, the test after a scan flush and both resets, with every flop known, drew 103.02 mW (``make spare-self-test-power``). ``SELECT`` lets the chip test any group of macros; the run time is the same for any group. On bist-route6, banks 0 to 3 drew 54.17 mW, banks 4 to 7 54.43 mW, the four map macros 16.72 mW and bank 0 alone 24.17 mW, so three groups keep the peak near 54 mW for about 0.31 ms in all.

What stays the same, and how it was checked:

- Outline, pins, pin order, pin layers and shapes: read from the low-power derivative's DEF as fixed before placement, held by the sign-off's frozen check, and the LEF's boundary compared with ``views/lp`` by ``make lef-check-bist`` (640 pins equal), which fails on a pin moved by 1 um (``make lef-check-bist-test``).
- Function at the ports with no test started: every output port and every access of the 12 memories compared cycle by cycle with the low-power derivative's RTL in all 12 runs of the locked main bench and the 3 runs of the test-mode bench, with ``A_BIST_EN`` and ``A_BIST_MEN`` low throughout (``make bist-compare``). ``ID`` and ``STATUS`` read as before. Its resets, each alone in mid-traffic and from a start with reset already low, were simulated on the final netlist, and ``rst_n`` in mid-test drops every self-test enable at the macros at once (``make bist-reset-check-final``). ``rst_cfg_n`` alone in mid-test leaves the test running to ``DONE`` with its record, and a read in the first access after either reset is answered.
- Test mode: no memory is enabled through either port in shift or capture (``make memory-off-check-bist``: ``A_MEN`` and the four self-test enables of all 12 macros low in 4,800 shift and 9 capture cycles).

What differs, and what the chip must check with the derivative's own views:

- All views: GDS, netlist, SPEF, Liberty, SDC and the LEF's obstructions and antenna figures are new; their checksums are those of ``views/bist`` in ``runs/handoff.sha256``. The chip's DRC, LVS and antenna checks must be run again on the merged GDS.
- Clock insertion and timing at the boundary: the Liberty models carry bist-route7's tree, and the derivative's SDCs must not be mixed with the low-power derivative's.
- Scan: the same nine ports and modes, with 10,274 flops in the chains (9,077 in the low-power derivative) in a new order, so the chip's test team needs new patterns.
- Power: see the README's table; the workload power is within 1.0 mW of the low-power derivative's, and shift power rises because the self-test's address, data and mask pins toggle with the shifted registers.

Spare-cell revision
-------------------

``slice_conceal_spare`` is the memory BIST derivative laid out anew with spare cells, made to be taken in its place (specification, Spare-cell revision). Function, ports, pins, pin order, outline and limits are the BIST derivative's. Its figures below are from spare-route4.

What stays the same, and how it was checked:

- Outline, pins, pin order, pin layers and shapes: read from the BIST derivative's final DEF as fixed before placement, held by the sign-off's frozen check, and the LEF's boundary compared with the BIST derivative's (``make lef-check-spare``).
- Function at the ports: every output port and every macro access equals the BIST derivative's RTL cycle for cycle in every run of the locked benches (``make spare-compare``).

What differs, and what the chip must check with the revision's own views:

- All views: GDS, netlist, SPEF, Liberty, SDC and the LEF's obstructions and antenna figures are new, with the checksums of ``views/spare`` in ``runs/handoff.sha256``. The chip's DRC, LVS and antenna checks must be run again on the merged GDS.
- The base layers hold 856 spare cells in 28 clusters over the control units and 12 hold groups in the macros' register strips (11,038.8 um2). A later metal-only change of this revision keeps its base masks, so the chip's masks below Metal1 stay as they are for it.
- ``BIST_STATUS[31:24]`` reads the marker 0xB1 from tie cells, which metal selects.
- Scan: the spare flops are in the chains, clocked through spare clock gates that open on ``scan_en``, so the chains are longer than the BIST derivative's and the chip's test team needs new patterns.

Metal-only ECO revision
-----------------------

``slice_conceal_meco`` is a change of the spare-cell revision in metal and vias alone: ``VECTOR_LATENCY_MAX`` is cleared by a write, and the marker reads 0xB2 (interface note). The chip keeps the spare-cell revision's masks below Metal1 and takes new masks for Via1 to Via4 and Metal2 to Metal5. Metal1 is unchanged. Its figures below are from meco-stage4, made on spare-route4: 57 spares used and 135 nets routed again, with no cell added, removed, moved or resized (sign-off's frozen check).

- Outline, pins, pin order, the clock tree and the base layers are the spare-cell revision's, held by the sign-off's frozen check.
- The views are new and carry the patch's timing. Their checksums are those of ``views/meco`` in ``runs/handoff.sha256``. The LEF's boundary comparison with the spare-cell revision (``make lef-check-meco``) fails on meco-stage4 because the supply pin ``VDD`` stands at another place in the file, which is listed as open in the README.
- Software that reads ``VECTOR_LATENCY_MAX`` must write it to start a new window. The other registers behave as in the spare-cell revision.
