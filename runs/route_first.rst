First routes and sign-off runs
==============================

The RTL with 8 lanes on the place-4 outline (core 4,305.60 x 1,077.30 um) was taken through the clock tree, global and detailed routing, filler and GDS. The logs of route-1 to route-3 and of the first whole sign-off run were on a build machine that was later replaced; the figures below for those runs were read from their reports at the time, and the reports themselves were not kept. route-4 was rebuilt from the committed files by ``make final``, and its reports are excerpted in ``runs/signoff_route4.rst``.

Map channel (route-1 to route-3)
--------------------------------

- route-1, map pin channel 100 um: global route overflowed at the channel's west mouth, which every map macro net and the release pins leave by (34 wires on 20 tracks a gcell; 4,273 tracks of overflow in all), and setup read -2.694 ns at global route on the detours.
- route-2, channel widened to 180 um: overflow fell to 1 track, on one gcell edge beside a south bank's register strip; setup +0.673 ns.
- route-3, Metal2 adjustment lowered from 0.65 (placement) to 0.6 for global route alone: no overflow, setup +0.706 ns; detailed routing ended with no DRC violation and no antenna violation, hold buffers took 0.93% of cell area, and the ``clk`` skew read 0.201 ns with insertion 1.41 to 1.61 ns at the slow corner.

First whole sign-off (route-3)
------------------------------

The whole sign-off run on route-3 (about 2 h 10 min, of which about 2 h were the kit's rule decks with the extra rule set) ended in SIGNOFF FAIL with 25 checks passed. Setup at the slow corner was +0.658 ns, hold at slow, typical and fast +0.128, +0.077 and +0.043 ns, clock slew 68 ps, utilization 52.8%; lvs, drc, routing, antenna, equiv, rtl, crossings, slack, electrical, clocks, sdc and goals passed. It failed on:

- gatesim: the final netlist's workload run failed, because the scan stitching drove ``scan_out`` from the chains' last flops while the RTL holds ``scan_out`` low in functional mode. The stitching now gates each ``scan_out`` with ``test_mode``.
- power and ir: both need the workload run on the final netlist, and failed with it.
- mutants: 83.3% killed with the testbench of that time. The field_and_map run was added, which brings the draw to 27 of 30.
- record: there was no ``runs/signoff.csv`` yet, since the run was not made with ``--record``.

These causes were mended in the flow and the testbench; none called for an RTL change.
