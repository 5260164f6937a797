Base closure: port registers by their pins, Metal5 straps, netlist freeze (route-9 to route-11)
===============================================================================================

route-8 was signed off with the port logic near the middle of the strip and Metal5 straps over the SRAMs only. Three more base layouts put the port registers by their pins (F1 of the design review) and Metal5 straps across the cell rows (F2). route-9 failed sign-off on two items and route-10 mended both and passed. The layout check of the CI flow then found two faults in route-10 that the sign-off does not judge, and route-11 mended them. Its netlist is the frozen base of the ECO revision. The RTL did not change (cabf3a2).

What changed
------------

- Port registers (``flow/port_regions.tcl``). Every register in the combinational cone of a data port joins a strip 48 um deep against the core edge of its pins: 133 at the west edge, 50 in the north opening, 651 in the south opening and 53 in a 96 um strip in the mouth of the map channel on the east edge, which also holds the whole release unit. The pins are placed again after the last global placement (``flow/place_repair.tcl``), each scan chain opens and closes on a register of the west strip, and each scan pin stands within 20 um of the height of its chain's end (``flow/scan_stitch.tcl``, ``flow/pins.tcl``).
- Grid (``flow/pdn.tcl``). Metal5 straps 1.0 um wide, a pair every 75.6 um, halfway between two rails, join every TopMetal1 strap across the cell rows.
- After route-9: the hold margin of the flow from 0.10 to 0.14 ns, and ``set_max_fanout 8`` before the tree is built.
- After route-10: ``scan_en`` is constrained to the west edge again (the per-pin constraints of the scan pins had left it free, and it was placed on the south edge), and the core's Metal5 straps stop at the core (they reached the die's east and west edges, so the abstract listed their ends as Metal5 supply pins, against TopMetal1 alone).
- The routing stage's stamp now also sums ``flow/config.mk``. Before, a change of ``HOLD_SLACK_MARGIN`` alone left the routed layout as it was, because the placement came out the same.

Finding the cause of the grid's earlier stop
--------------------------------------------

With Metal5 straps 2.2 um wide in the core grid, the grid generator stopped with::

    [WARNING PDN-0178] Remaining channel (9.6000, 203.9000) - (4315.2000, 219.4600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

There was one such channel around each of the 29 straps, whatever the strap's offset. With a connection from Metal1 to Metal5 added, the generator finished, and its failed-via report named the stacked vias from the rails to TopMetal1 under each strap as obstructed. So a strap over or near a rail blocks that rail's stack to TopMetal1, and the rail is left unconnected. Joining the rails to Metal5 instead drew via arrays along the whole strap (``via1_2_4324800_220_1_10548``, 10,548 cuts on each of Via1 to Via4), which walls off Metal2 to Metal4 under every strap. Straps halfway between rails were tried at 2.2, 1.6 and 1.0 um. Only 1.0 um left every rail's stack in place (no channel, no failed via).

Port distances (F1)
-------------------

``make port-distance``, final layout, slow corner, extracted parasitics. route-8's figures are from ``runs/own_checks_route8.rst``.

.. list-table::
   :header-rows: 1

   * - Group
     - route-8 farthest (um)
     - route-10 farthest (um)
     - route-10 worst wire delay (ns)
   * - ``tok_``
     - 1,976.1
     - 67.9 (``tok_valid``)
     - 0.001
   * - ``cfg_``
     - 995.0
     - 73.6 (``cfg_rdata[8]``)
     - 0.001
   * - ``mf_``
     - 599.5
     - 106.9 (``mf_ready``)
     - 0.001
   * - ``fs_``
     - 1,082.6
     - 158.1 (``fs_awready``)
     - 0.007
   * - ``rel_``
     - 2,724.2
     - 115.9 (``rel_ready``)
     - 0.002
   * - scan
     - 3,870.4
     - 72.5 (``scan_out[8]``)
     - 0.002

``fs_rvalid`` and ``fs_wready`` load the skid registers of a whole 128-bit bus and are judged on wire delay alone: 356.9 and 455.7 um, 0.006 and 0.007 ns. Before the pins were placed again and the chains ended in the west strip, the placed layout still had ``rel_ready`` at 1,362 um and chain ends up to 2,114 um from their pins.

A trial that also kept the tracker's, register file's and register port's registers in a region at the west end (between the west bank pairs, clear of the other regions) placed legally, with a placed WNS of -3.08 ns and 553 nets over 1.0 ns, against -0.53 ns and 8 nets for the port strips alone. The tracker stays near the middle, as the specification's floorplan section explains.

Grid (F2)
---------

route-10 and the same flow without the core's Metal5 straps (run in a scratch folder, sign-off's ``routing``, ``slack`` and ``ir`` checks only) differ in nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-10 without core Metal5 straps
     - route-10
   * - Metal5 tracks at global route
     - not kept
     - 1,115,186
     - 1,078,347
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Router violations, DRC markers
     - 0, 0
     - 0, not run
     - 0, 0
   * - Static IR drop, worst rail
     - 0.061%
     - 0.120%
     - 0.099%
   * - Setup WNS, slow (ns)
     - +0.708
     - +0.520
     - +0.534

The straps cut the worst drop by a sixth, at 3.3% of the Metal5 tracks. route-10's drop is higher than route-8's because the cells lie elsewhere. ``make current-density`` on route-10's IR analysis: worst Metal1 rail 0.0621 mA (0.141 mA/um, 14.1% of the process specification's 1 mA/um), worst rail stack 0.0842 mA in 10 cuts (8.4 uA a cut, 2.1% of 0.4 mA a cut), worst TopVia1 21.0 uA a cut (1.5% of 1.4 mA), TopMetal1 strap load at most 2.21 mA (3.7% of 60 mA). The Metal5 straps carry under 0.01% of their rating, since the rails feed TopMetal1 directly.

route-9
-------

Sign-off on route-9 (``signoff run -j 8 signoff/slice_conceal.toml --record``) failed on two checks::

    fail hold/func/fast_1p32V_m40C: -0.001421 ns (at least 0), store.port_entry[4][17]$_DFFE_PP_/Q to store.u_bank4.u_macro/A_DIN[17]
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_tap_0/X 14 (at most 8), clk_tap_7/X 10 (at most 8)

The hold path is a bank input whose macro clock came 12 ps after its register's. The flow's repair held every endpoint to its 0.10 ns margin at global route, but the final extracted estimate was +0.018 ns and sign-off's -0.0014 ns, so 0.10 ns was lost on the way. The margin is now 0.14 ns, the 0.10 ns lost plus the 40 ps of uncertainty. The tree builder had given taps 0 and 7 fourteen and ten first-level branches, and it keeps to the fanout limit above the leaf clusters only when ``set_max_fanout`` is set on the design.

route-10
--------

``signoff run -j 8 signoff/slice_conceal.toml --record`` on route-10: **SIGNOFF PASS**, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable), 17 min 11 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-9
     - route-10
   * - Setup WNS slow / typical / fast (ns), TNS
     - +0.708 / +2.081 / +2.625, 0
     - +0.590 / +2.457 / +2.964, 0
     - +0.534 / +2.452 / +2.923, 0
   * - Hold slow / typical / fast (ns)
     - +0.120 / +0.066 / +0.035
     - +0.081 / +0.045 / -0.001
     - +0.197 / +0.099 / +0.036
   * - Shift mode setup / hold, worst (ns)
     - +1.392 / +0.035
     - +2.720 / -0.001
     - +2.819 / +0.036
   * - Placed cells, cell area (um2)
     - 62,553, 1,055,652
     - 61,968, 1,051,075
     - 62,234, 1,055,057
   * - Hold buffers (share of cell area)
     - 0.78%
     - 0.79%
     - 0.99%
   * - Wire length (m), vias
     - 4.460, 480,603
     - 4.153, 475,802
     - 4.157, 477,197
   * - Power, workload at typical (mW)
     - 56.74
     - 55.78
     - 55.83
   * - ``clk`` mean latency, skew, port skew (ns)
     - 1.597, 0.416, 0.198
     - 1.575, 0.341, 0.109
     - 1.562, 0.369, 0.139

The own checks passed on route-10: ``make outline check-route scan-check reset-x-check port-distance`` and ``make current-density SIGNOFF_IR=build/signoff/slice_conceal/ir``. The ECO forecast by class (``make eco-forecast``, with the ECO revision's limits) is no endpoint failing hold at 60 ps at any corner (worst SRAM input +0.031 ns at fast, +0.075 ns at typical) and 2 nets over 1.0 ns in class other at the slow corner, 2 of 62,246 instances (0.003%).

route-11
--------

The layout check of the CI flow (``make check-layout``) failed on route-10 with::

    FAIL: pin scan_en is on the south edge, not west
    FAIL: supply pins are on Metal5,TopMetal1, not TopMetal1

route-11 mended both (see above) and placed, routed and signed off with the rest unchanged. ``signoff run -j 8 signoff/slice_conceal.toml --record``: **SIGNOFF PASS**, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
   * - Setup WNS slow / typical / fast (ns), TNS
     - +0.534 / +2.452 / +2.923, 0
     - +0.725 / +2.595 / +2.907, 0
   * - Hold slow / typical / fast (ns)
     - +0.197 / +0.099 / +0.036
     - +0.170 / +0.109 / +0.059
   * - Shift mode setup / hold, worst (ns)
     - +2.819 / +0.036
     - +1.914 / +0.059
   * - Placed cells, cell area (um2), utilization
     - 62,234, 1,055,057, 52.9%
     - 62,123, 1,054,854, 52.9%
   * - Hold buffers (share of cell area)
     - 0.99%
     - 0.95%
   * - Wire length (m), vias
     - 4.157, 477,197
     - 4.177, 478,382
   * - Static IR drop, worst rail
     - 0.099%
     - 0.087%
   * - Power, workload at typical (mW)
     - 55.83
     - 55.86
   * - ``clk`` mean latency, skew, port skew (ns), clock slew (ps)
     - 1.562, 0.369, 0.139, 55.5
     - 1.596, 0.389, 0.123, 56.6
   * - DRC markers, router violations, antenna
     - 0, 0, 0
     - 0, 0, 0

The own checks passed on route-11: ``make check-layout outline check-route scan-check reset-x-check port-distance`` and ``make current-density SIGNOFF_IR=build/signoff/slice_conceal/ir``. Port distances: ``tok_`` 69.9 um, ``cfg_`` 82.7 um, ``mf_`` 70.7 um, ``fs_`` 154.7 um, ``rel_`` 121.0 um, scan 73.0 um, wire delay at most 0.008 ns, with ``fs_rvalid`` and ``fs_wready`` at 354.8 and 446.3 um (0.005 and 0.008 ns). Current density: worst Metal1 rail 0.0616 mA (0.140 mA/um, 14.0% of 1 mA/um), worst rail stack 0.0692 mA in 10 cuts (6.9 uA a cut, 1.7% of 0.4 mA), worst TopVia1 17.3 uA a cut (1.2% of 1.4 mA), TopMetal1 strap load at most 2.20 mA (3.7% of 60 mA), all against the SG13G2 Process Specification, section 2.15. ECO forecast by class: no endpoint failing hold at 60 ps (worst SRAM input +0.048 ns at fast), no net over 1.0 ns with the nominal extraction.

Netlist freeze
--------------

route-11 is the frozen base. It is built by ``make final`` from the committed files, the layout flow as of commit 51c0b60, at ``LAYOUT_THREADS`` 8. A second build of the same files in a separate folder at 4 threads gave the same netlist and DEF. Their checksums are in ``runs/netlist_freeze.sha256``, and ``make freeze-check`` (in CI) compares a build with them::

    b2c9a9084c2f58206d5e37ce50de4b1bab5a7dfe6536e64207c02fb180658979  build/layout/final/slice_conceal.v
    399e170919f859d3f736d14c0da45834b5714dbb9595713b735fdc0c0776c31f  build/layout/final/slice_conceal.def

The layout tool's database of the same run, ``build/layout/results/ihp-sg13g2/slice_conceal/base/6_final.odb``, is what the ECO stage reads. route-10's checksums, which were recorded first, are replaced.

Not checked
-----------

- The kit's extra design rules and the density rules were not run, as in every earlier sign-off.
- The layout without core Metal5 straps was judged on routing, slack and IR only.
- The earlier failure of a placement region for the tracker was not reproduced, and its log is lost.
