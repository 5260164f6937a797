Integration notes
=================

``slice_conceal`` is delivered as a hard block for the receiver chip: GDS, LEF abstract, Liberty at the slow, typical and fast corners, the final netlist, SPEF and the block's SDC, for the base revision and for the ECO revision (the ECO revision is not built yet). This note lists what the chip team has to provide or respect around it.

Placement in the chip
---------------------

- The block is a 4:1 strip. The reconstruction core sits north of it and the frame-store controller south; the link depacketizer and the control processor connect on the west edge and the display engine on the east edge.
- Pins sit on their edges as follows: motion-field port, ``clk`` and ``rst_n`` in the middle of the north edge; the AXI4 port in the middle of the south edge; tokens, the register port, ``clk_cfg``, ``rst_cfg_n`` and scan on the west edge; the release token and ``rel_start`` on the east edge.
- Signals use Metal1 to Metal5 inside the block. TopMetal2 is free over the whole block for the chip's grid and wiring.

Supplies
--------

- One supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). Both are brought out as TopMetal1 vertical straps; the chip's TopMetal2 grid joins them by vias anywhere along the straps.
- The block's own static IR drop is held to 3% of the supply. The chip's grid adds its own drop on top, so the chip must either keep its share small or ask us for a tighter block share.

Clocks and resets
-----------------

- ``clk`` (120 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each other. Both are needed in scan shift at 25 MHz.
- ``rst_n`` and ``rst_cfg_n`` are asserted asynchronously and released inside the block; either can be pulsed alone.
- The frame-store controller must reset its AXI4 side together with ``rst_n``, since transfers in flight are lost when the engine resets.
- After ``rst_n`` software must program the picture size, stride, frame-buffer bases and deadline settings and then set ``CONTROL.ENABLE``. Until then the engine drops every token and issues no frame-store transfer.

Timing at the boundary
----------------------

Every data port is registered next to its pin, and the block's constraints assume the external budgets of the specification: 3.3 ns on the motion-field port, 3.8 ns on AXI4, 4.6 ns on tokens and release, and 8 ns of the 20 ns ``clk_cfg`` period on the register port, each counted from the mean clock arrival at the block's port registers. The Liberty views carry the block's own clock latency: in route-8 the mean ``clk`` arrival at the port registers is 1.60 ns at the slow corner, and ``make views`` writes each corner's view in a session of its own.

Test
----

Scan shift runs with ``scan_en`` and ``test_mode`` both high: chains 0 to 7 on ``clk`` and chain 8 on ``clk_cfg``, ``scan_in[k]`` to ``scan_out[k]``. ``test_mode`` bypasses the reset synchronizers, so the reset pins control every flop's reset in test. The SRAMs' BIST ports are tied off inside the block; the memories are reached only through functional logic.
