Runs
====

One row per layout run that decided something. WNS and TNS are setup at the slow corner, hold is the worst hold slack at the fast corner; figures before routing are the flow's estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells (placed)
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - place-1
     - LANES 16, provisional core 4,065 x 1,017 um
     - detailed placement
     - 64,537
     - +0.205 / 0
     - not repaired
     - not routed
     - not routed
     - not kept
     - :doc:`place_outline`
   * - place-2
     - LANES 16, core 4,359 x 1,089 um
     - detailed placement
     - 64,884
     - -0.474 / -1.31
     - not repaired
     - not routed
     - not routed
     - not kept
     - :doc:`place_outline`
   * - place-3
     - LANES 16, register strips at the macro pins
     - detailed placement
     - 63,573
     - +0.180 / 0
     - -0.250 (before the tree)
     - not routed
     - not routed
     - 1.059
     - :doc:`place_outline`
   * - place-4
     - LANES 8, core 4,306 x 1,077 um
     - detailed placement
     - 59,280
     - +0.377 / 0
     - -0.257 (before the tree)
     - not routed
     - not routed
     - 1.008
     - :doc:`place_outline`
   * - route-1
     - as place-4, map pin channel 100 um
     - global route
     - not kept
     - -2.694 / not kept
     - not kept
     - 4,273 tracks
     - not routed
     - not kept
     - :doc:`route_first`
   * - route-2
     - map pin channel 180 um
     - global route
     - not kept
     - +0.673 / 0
     - not kept
     - 1 track
     - not routed
     - not kept
     - :doc:`route_first`
   * - route-3
     - Metal2 adjustment 0.6 at global route
     - GDS, whole sign-off (FAIL)
     - not kept
     - +0.658 / 0 (sign-off)
     - +0.043 (sign-off)
     - 0
     - 0
     - not kept
     - :doc:`route_first`
   * - route-4
     - RTL frozen (cabf3a2), ``scan_out`` gated, layout of commit 2a31f25
     - GDS, whole sign-off (PASS)
     - 62,494
     - +0.659 / 0 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 0
     - 1.053
     - :doc:`signoff_route4`
   * - route-5
     - clock trunk, gates on their tap
     - global route
     - not kept
     - +0.619 / 0
     - +0.100 (flow)
     - 0
     - not routed
     - 1.056
     - :doc:`clock_trunk`
   * - route-6
     - gates on the net ahead of their tap
     - GDS, slack, clocks and electrical checks (FAIL)
     - not kept
     - +0.712 / 0 (sign-off)
     - +0.032 (sign-off)
     - 0
     - not run
     - 1.056
     - :doc:`clock_trunk`
   * - route-7
     - gates on feed buffers beside their tap
     - GDS, whole sign-off (PASS), routed-layout check (FAIL)
     - not kept
     - +0.712 / 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 1.056
     - :doc:`clock_trunk`
   * - route-8
     - deep gates fed one trunk level higher
     - GDS, whole sign-off (PASS), own checks pass
     - 62,553
     - +0.708 / 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 0
     - 1.056
     - :doc:`signoff_route8`
   * - route-9
     - port registers by their pins, Metal5 straps across the rows
     - GDS, whole sign-off (FAIL: hold, fanout)
     - 61,968
     - +0.590 / 0 (sign-off)
     - -0.001 (sign-off)
     - 0
     - 0
     - 1.051
     - :doc:`base_closure`
   * - route-10
     - hold margin 0.14 ns, fanout limit on the tree
     - GDS, whole sign-off (PASS), own checks pass
     - 62,234
     - +0.534 / 0 (sign-off)
     - +0.036 (sign-off)
     - 0
     - 0
     - 1.055
     - :doc:`base_closure`

   * - route-11
     - ``scan_en`` on the west edge, Metal5 straps end at the core; frozen base
     - GDS, whole sign-off (PASS, with the extra design rules from release 1.0.1), own checks pass
     - 62,123
     - +0.725 / 0 (sign-off)
     - +0.059 (sign-off)
     - 0
     - 0
     - 1.055
     - :doc:`base_closure`
   * - eco-route11
     - ECO revision on route-11: 11 buffers added, 1 inverter resized
     - GDS, whole ECO sign-off (PASS, with the extra design rules from release 1.0.1), own checks pass
     - 62,134
     - +0.725 / 0 (sign-off)
     - +0.039 at 60 ps (sign-off)
     - 0
     - 0
     - 1.055
     - :doc:`eco_route11`
   * - feco-route11
     - functional ECO on eco-route11: 12 A_MEN gates and 10 test_mode buffers added
     - GDS, whole functional-ECO sign-off (PASS, with the extra design rules, release 1.1), own checks and proofs pass
     - 62,156
     - +0.711 / 0 (sign-off)
     - +0.038 at 60 ps (sign-off)
     - 0
     - 0 (router)
     - 1.055
     - :doc:`feco_route11`
   * - eco-route8
     - ECO revision on route-8 (60 ps hold uncertainty, 1.0 ns transition)
     - GDS, whole ECO sign-off (PASS), own checks pass
     - 62,595
     - +0.708 / 0 (sign-off)
     - +0.032 (sign-off)
     - 0
     - 0
     - 1.056
     - :doc:`eco_trial_route8`
   * - lp-route1
     - functional-ECO RTL, own flow, the libraries' 84 ps clock slew aim
     - routed (flow)
     - 66,171 (global route)
     - +0.709 / 0 (flow)
     - +0.143 (flow)
     - 1 to 3 gcell edges
     - 0 (router)
     - not kept
     - :doc:`lp_route`
   * - lp-route2
     - functional-ECO RTL, 150 ps clock slew aim, 120 um clusters
     - routed (flow)
     - 64,442 (global route)
     - +0.710 / 0 (flow)
     - +0.150 (flow)
     - 1 to 3 gcell edges
     - 0 (router)
     - not kept
     - :doc:`lp_route`
   * - lp-route3
     - derivative RTL, 98 clock gates
     - routed, sign-off timing
     - 66,039 (global route)
     - +0.530 / 0 (sign-off)
     - +0.128 (sign-off)
     - 1 to 3 gcell edges
     - 0 (router)
     - not kept
     - :doc:`lp_route`
   * - lp-route4
     - slew margin 15% in repair
     - routed, sign-off timing, layout and power
     - 66,040 (global route)
     - +0.644 / 0 (sign-off)
     - +0.116 (sign-off)
     - 1 to 3 gcell edges
     - 0 (router)
     - not kept
     - :doc:`lp_route`
   * - lp-route5
     - lp-route4 with the downsizing stage
     - sign-off, every check but drc
     - as lp-route4
     - +0.410 / 0 (sign-off)
     - +0.107 (sign-off)
     - 1 to 3 gcell edges
     - 0 (router)
     - not kept
     - :doc:`lp_route`
   * - lp-route6
     - leaf clusters up to 200 um, hold margin 0.12 ns, downsizing
     - GDS, whole sign-off (PASS, extra design rules)
     - 63,806
     - +0.411 / 0 (sign-off)
     - +0.077 (sign-off)
     - 1 to 3 gcell edges
     - 0
     - 1.056
     - :doc:`lp_route`
   * - lp-route7
     - lp-route6 with each clock pin's first buffer beside the pin
     - GDS, sign-off every check but drc (release 1.2 run: see its record)
     - 63,772
     - +0.377 / 0 (sign-off)
     - +0.060 (sign-off)
     - 1 to 3 gcell edges
     - 0 (router)
     - 1.055
     - :doc:`lp_route`
   * - bist-route0
     - low-power RTL in the memory BIST derivative's flow
     - GDS
     - 63,772
     - +0.524 / 0
     - +0.063
     - 3 tracks
     - 0 (router)
     - not read
     - :doc:`bist_route`
   * - bist-route4
     - self-test RTL f9b0269, controller region, chain ends at their pins
     - GDS, sign-off timing, layout and power groups
     - 66,316
     - +0.785 / 0 (sign-off)
     - +0.043 (sign-off)
     - 5 gcell edges
     - 0 (router)
     - not read
     - :doc:`bist_route`
   * - bist-route6
     - RTL a4b8c9d, buffers beside slow clock gates after the tree
     - GDS, sign-off timing, layout and power groups
     - 67,523
     - +0.669 / 0 (sign-off)
     - +0.072 (sign-off)
     - 0
     - 0 (router)
     - 1.167
     - :doc:`bist_route`
   * - bist-route7
     - RTL e15c7b5, the frame-store handshakes registered before the transfer counters
     - GDS, whole sign-off with the release bars (PASS, with the extra design rules in the release 1.3 run), own checks pass
     - 68,243
     - +0.279 / 0 (sign-off)
     - +0.032 (sign-off)
     - not kept
     - 0 (router)
     - 1.180
     - :doc:`bist_route`, :doc:`release_1_3`
   * - route-12
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 64,793
     - +0.669 / 0 (sign-off)
     - +0.078 (sign-off)
     - not kept
     - 0 (router)
     - 1.106
     - :doc:`port_rules`
   * - eco-route12
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 64,816
     - +0.669 / 0 (sign-off)
     - +0.058 (sign-off)
     - not kept
     - 0 (router)
     - 1.106
     - :doc:`port_rules`
   * - feco-route12
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 64,838
     - +0.665 / 0 (sign-off)
     - +0.058 (sign-off)
     - not kept
     - 0 (router)
     - 1.107
     - :doc:`port_rules`
   * - lp-route8
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 65,381
     - +0.430 / 0 (sign-off)
     - +0.038 (sign-off)
     - not kept
     - 0 (router)
     - 1.097
     - :doc:`port_rules`
   * - bist-route8
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 69,550
     - +0.639 / 0 (sign-off)
     - +0.075 (sign-off)
     - not kept
     - 0 (router)
     - 1.213
     - :doc:`port_rules`
   * - spare-route2
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 70,076
     - +0.533 / 0 (sign-off)
     - +0.036 (sign-off)
     - not kept
     - 0 (router)
     - 1.221
     - :doc:`port_rules`
   * - meco-stage2
     - RTL with the port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 70,076
     - +0.533 / 0 (sign-off)
     - +0.030 (sign-off)
     - not kept
     - 0 (router)
     - 1.221
     - :doc:`port_rules`
   * - route-13
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS); CI's timing-model check failed, replaced by route-14
     - 64,087
     - +0.654 / 0 (sign-off)
     - +0.053 (sign-off)
     - not kept
     - 0 (router)
     - 1.096
     - :doc:`port_rules_second`
   * - eco-route13
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS); replaced with its base
     - 64,093
     - +0.654 / 0 (sign-off)
     - +0.033 (sign-off)
     - not kept
     - 0 (router)
     - 1.096
     - :doc:`port_rules_second`
   * - feco-route13
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS); replaced with its base
     - 64,115
     - +0.654 / 0 (sign-off)
     - +0.033 (sign-off)
     - not kept
     - 0 (router)
     - 1.097
     - :doc:`port_rules_second`
   * - route-14
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS, again in make signoff); extra design rules not run; own checks pass
     - 64,098
     - +0.638 / 0 (sign-off)
     - +0.035 (sign-off)
     - not kept
     - 0 (router)
     - 1.096
     - :doc:`port_rules_second`, :doc:`make_signoff_1_4`
   * - eco-route14
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS, again in make signoff); extra design rules not run; own check outline-eco fails
     - 64,101
     - +0.638 / 0 (sign-off)
     - +0.060 (sign-off)
     - not kept
     - 0 (router)
     - 1.096
     - :doc:`port_rules_second`, :doc:`make_signoff_1_4`
   * - feco-route14
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS, again in make signoff); extra design rules not run; own check outline-feco fails
     - 64,123
     - +0.638 / 0 (sign-off)
     - +0.060 (sign-off)
     - not kept
     - 0 (router)
     - 1.097
     - :doc:`port_rules_second`, :doc:`make_signoff_1_4`
   * - lp-route9
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS, again in make signoff); extra design rules not run; own check outline-lp fails
     - 65,544
     - +0.408 / 0 (sign-off)
     - +0.052 (sign-off)
     - not kept
     - 0 (router)
     - 1.099
     - :doc:`port_rules_second`, :doc:`make_signoff_1_4`
   * - bist-route9
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS, again in make signoff); extra design rules pass; own check port-distance-bist fails
     - 69,771
     - +0.513 / 0 (sign-off)
     - +0.034 (sign-off)
     - not kept
     - 0 (router)
     - 1.213
     - :doc:`port_rules_second`, :doc:`make_signoff_1_4`
   * - spare-route3
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 71,340
     - +0.577 / 0 (sign-off)
     - +0.061 (sign-off)
     - not kept
     - 0 (router)
     - 1.232
     - :doc:`port_rules_second`
   * - meco-stage3
     - RTL with both sets of port-rule mends
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run
     - 71,340
     - +0.584 / 0 (sign-off)
     - +0.059 (sign-off)
     - not kept
     - 0 (router)
     - 1.232
     - :doc:`port_rules_second`
   * - bist-route10
     - as bist-route9, port registers moved to their pins
     - GDS, whole sign-off with the release bars (PASS, again in make signoff); extra design rules pass; port-distance-bist passes
     - 69,776
     - +0.580 / 0 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 0 (router)
     - 1.214
     - :doc:`port_registers`
   * - spare-route4
     - as spare-route3, port registers moved to their pins
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run; port-distance-spare fails on fs_wready
     - 70,915
     - +0.700 / 0 (sign-off)
     - +0.043 (sign-off)
     - not kept
     - 0 (router)
     - 1.223
     - :doc:`port_registers`
   * - meco-stage4
     - the metal-only patch on spare-route4
     - GDS, whole sign-off with the release bars (PASS); extra design rules not run; port-distance-meco fails on fs_wready
     - 70,915
     - +0.623 / 0 (sign-off)
     - +0.043 (sign-off)
     - not kept
     - 0 (router)
     - 1.223
     - :doc:`port_registers`

The port distances, supply current density and ECO forecast by class of route-8 are recorded in :doc:`own_checks_route8`, and the clean-checkout rebuilds and sign-offs of release 1.0 in :doc:`release_1_0` and of release 1.0.1, the first with the kit's extra design rules on both revisions, in :doc:`release_1_0_1`. Release 1.1, which adds the functional-ECO revision, is recorded in :doc:`release_1_1`, the low-power derivative's runs lp-route1 to lp-route7 in :doc:`lp_route`, the memory BIST derivative's runs bist-route0 to bist-route7 in :doc:`bist_route` (bist-route5 is described there only), release 1.2 in :doc:`release_1_2` and release 1.3, which adds the memory BIST derivative, in :doc:`release_1_3`, the layouts of the RTL with the port-rule mends in :doc:`port_rules` and those of the RTL with the second set in :doc:`port_rules_second`, whose first five were signed off again by ``make signoff`` on a clean checkout in :doc:`make_signoff_1_4`, the BIST and spare-cell layouts made again with their port registers at their pins (bist-route10, spare-route4, meco-stage4) in :doc:`port_registers`, with the functional ECO's proofs in :doc:`feco_proofs`, its simulations and shift power in :doc:`feco_simulation` and its mutants in :doc:`mutant_proofs`. ``runs/signoff.csv`` holds the main figures of the latest whole sign-off run of each revision. It is written by the sign-off command's ``--record`` option, and each later whole run is held within 2% of it. The functional ECO's rows were recorded again by a whole run with the extra design rules (SIGNOFF PASS, the same figures as the working run without drc that first wrote them), and the derivative's by a run of every check but drc on lp-route7 (``runs/lp_route.rst``), since a release run may not record; each release run's record check holds its whole runs to them.
