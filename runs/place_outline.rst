First placements and the outline
================================

The first synthesis of the full RTL with 16 lanes gave 54,709 cells (datapath 19,002, tracker 12,298, extrapolator 8,051, store 7,246, map 3,771, register file 2,665). That is about twice the plan's 24,700, mostly in the tracker's range queues and the datapath. ``LANES`` was then set to 8, the end of the accepted range nearest the planned size; eight lanes still compute a line every two cycles, which outruns the read port. Synthesis then gave 50,799 cells (datapath 15,027).

place-1 used the plan's provisional core of 4,065 x 1,017 um and met setup at the slow corner by 0.205 ns, but its utilization came out at 59.6% with the measured cell area. The core was then derived again from the placed area at 52% as a 4:1 strip (place-2). place-2 then missed by 0.474 ns on two causes seen in its worst paths:

- ``test_mode`` reached the reset pins of far registers through the reset bypass, and its pin sat at the west end.
- bank 3's read-data register was placed about 1 mm from its macro's pins, so the 6.4 ns SRAM access plus the wire did not fit.

place-3 kept each macro's input and output registers in a 48 um strip along its pin edge and moved ``test_mode`` next to ``rst_n`` in the north opening; setup repair ran before detailed placement. Setup was met again (+0.180 ns, worst path map tag register to ``A_REN``).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - Utilization
     - WNS (ns)
     - Worst path
   * - place-2
     - 64,884
     - 51.9%
     - -0.474
     - ``test_mode`` to a reset pin; bank 3 ``A_DOUT`` to its far register
   * - place-3
     - 63,573
     - 51.8%
     - +0.180
     - map tag register to ``u_map0`` ``A_REN``
   * - place-4 (8 lanes)
     - 59,280
     - 51.9%
     - +0.377
     - store ``A_DOUT`` to ``bank_data``

place-4 forecast the ECO at 1.44% of instances (8 nets over 1.0 ns, 843 endpoints under 60 ps of hold slack), from placement estimates before the clock tree and hold repair. Still open after these runs: the tracker and register file are placed near the middle instead of at the west end (a region for them made detailed placement fail), and the Metal5 straps cover the macros only (straps across the core stopped the grid generator on Metal1 channels).
