Memory BIST derivative (bist-route0 to bist-route6)
===================================================

The derivative ``slice_conceal_bist`` is the low-power derivative with a memory self-test, laid out anew in its own flow variant (``flow/bist``, ``bist/layout.mk``) at the final limits from its first run, with the low-power derivative's pins and macro places read from lp-route7's final DEF. Every run was built by ``make bist`` at 8 threads in a build folder of its own; the released revisions were not rebuilt for them. bist-route6 was rebuilt by ``make bist`` in the project's main build folder with the same GDS (sums with dates blanked) and netlist. bist-route7 is the final layout.

.. image:: bist_layout.png
   :alt: routed layout of bist-route6

The picture is bist-route6's final layout (bist-route7 differs by six registers), written by ``make bist-pictures``. The box at the middle of the band is the self-test controller's placement region.

Runs
----

Slack pairs are setup at slow and hold at fast, in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - At global route
     - Final
   * - bist-route0
     - the low-power RTL in the new flow, to prove the variant
     - 63,772 cells, 53.0%, +0.578 / +0.120, overflow 3
     - no violation, the ECO stage found nothing; +0.524 / +0.063
   * - bist-route1
     - first self-test RTL (f9b0269), no region
     - 66,406 cells, 54.7%, +0.559 / +0.120
     - not routed: the placer spread the controller's registers over x 685 to 2,873 um, median 1,078 um
   * - bist-route2, bist-route3
     - controller region of 240 x 160 and 200 x 130 um
     - not reached
     - stopped by the placement's chain-end check (an inverter pair at a chain end, then an end 100.7 um from its pin against the 100 um bound); 200 x 130 um also read -2.13 ns at placement
   * - bist-route4
     - 240 x 160 um region, chain ends moved to their pins' height after placement repair
     - 66,316 cells, +0.613 / +0.120, overflow on 5 gcell edges
     - the ECO stage mended two slews and one clock pin; sign-off +0.785 / +0.043, 21.59 mW
   * - bist-route5
     - RTL a4b8c9d (enable flags, transfer counters and unread bits behind gates)
     - 67,794 cells, +0.655 / +0.120
     - the ECO stage had to buffer three store clock gates at 246 to 301 ps at typical; hold fell to +0.033
   * - bist-route6
     - a buffer beside each clock gate whose clock pin is over the tree's 0.15 ns aim at slow, before the repair after the tree
     - 67,519 cells, 55.3%, +0.732 / +0.120, overflow 1 track on 1 edge
     - the ECO stage mended two slews of 1.14 ns at repeater address pins (3 cells added, 3 resized, 10 nets routed again); sign-off groups below
   * - bist-route7
     - RTL e15c7b5: the frame-store handshakes registered before the counters, since on bist-route6 ``fs_arready`` reached the counters' clock gate 254.1 um from its pin (``make port-distance-bist``, bound 250 um)
     - not kept
     - the whole sign-off with the release bars, below

Power
-----

The first self-test RTL read 21.59 mW on the workload (bist-route4), 1.40 mW over the low-power derivative's 20.19 mW, against a goal of at most 1.0 mW. The sign-off's per-instance power against lp-route7's showed where: 84 new flags clocked in every cycle (the collars' and repeaters' enables) with their leaf buffers, 20 transfer-counter flops at the top (+0.12 mW), the 80 bank-word bits that no unit reads, now kept and loaded on every functional read, and a clock network 0.55 mW above lp-route7's (845 active buffers against 812). The collars' and repeaters' flags were moved behind their gates, which open on their own value as well, the counters behind a gate that opens on a handshake, and the unread bits into registers of their own that load only in a test. bist-route6 reads 20.81 mW, 0.62 mW over lp-route7.

No downsizing
-------------

The low-power derivative's downsizing stage saved 0.009 mW of 20.42 mW on lp-route5 for 1,394 swaps, and cost 0.234 ns of setup (+0.644 to +0.410 ns), 9 ps of hold, a second routing and two extractions. The derivative has no such stage (review item N4). In its place a scripted ECO stage on the routed database reads the sign-off's extraction and repairs only what misses: slews, a clock pin over 150 ps at typical, setup and hold. ``make bist-eco-test`` runs it on a copy whose three longest nets have their buffers swapped to ``sg13g2_buf_1``, where it must repair them, and on its own result with the same swap, where its final check must refuse it.

Self-test paths
---------------

Worst setup at slow / hold at fast (ns) on bist-route6. At placement the clocks are ideal, so the macro pins show negative hold, which the repair after the tree mends.

.. list-table::
   :header-rows: 1

   * - Path
     - Placement
     - Global route
     - Final extraction
   * - controller to repeaters
     - 2.373 / 0.365
     - 4.692 / 0.213
     - 3.979 / 0.223
   * - repeaters to collars
     - 3.304 / 0.161
     - 3.648 / 0.120
     - 3.083 / 0.112
   * - collars to ``A_BIST_ADDR``
     - 7.125 / -0.180
     - 6.945 / 0.122
     - 6.842 / 0.072
   * - collars to ``A_BIST_DIN``
     - 5.984 / -0.228
     - 4.986 / 0.127
     - 5.338 / 0.077
   * - collars to ``A_BIST_BM``
     - 6.035 / -0.232
     - 4.971 / 0.126
     - 4.980 / 0.073
   * - collars to ``A_BIST_MEN``, ``WEN``, ``REN``
     - 6.777 / -0.012
     - 6.111 / 0.129
     - 6.079 / 0.105
   * - read-data registers to the collars' fail bits
     - 3.882 / 0.334
     - 4.398 / 0.338
     - 3.601 / 0.332
   * - fail bits to repeaters
     - 6.621 / 0.163
     - 6.679 / 0.153
     - 6.470 / 0.146
   * - repeaters to the controller
     - 4.012 / 0.555
     - 4.313 / 0.361
     - 3.729 / 0.355

``A_BIST_EN`` has no timing check in the macro's Liberty, so its path is not timed; it changes only with a cycle free of accesses on either side.

Figures of bist-route6 from the sign-off's timing, layout and power groups
-------------------------------------------------------------------------

- Setup, functional: +0.669 / +2.634 / +2.949 ns at slow / typical / fast; shift mode +2.976 ns.
- Hold, functional: +0.273 / +0.152 / +0.072 ns; shift mode +0.094 ns.
- Worst slew 0.964 ns. Clock skew 0.365 ns, latency 1.693 ns, clock slew 100.8 ps.
- 67,523 cells, 1.1665 mm2 of cell area, 55.3% utilization, 1,701 hold buffers (1.62% of cell area), no router violation, IR drop 0.054%.
- Workload power 20.81 mW.

Open
----

- The controller's address nets to the far repeaters come out over 1.0 ns of slew in every run, and the ECO stage brings them to 0.964 ns, close to the limit.
- The clock-gate buffers are placed from the tree's wire estimate (0.155 to 0.166 ns), while extraction reads those gates at 0.25 to 0.30 ns. A gate just under the aim can still need the ECO stage's buffer, which costs hold margin.

bist-route7, whole sign-off with the release bars
-------------------------------------------------

The first ``signoff run signoff/slice_conceal_bist.toml --release`` on bist-route7 (December 24) passed 31 groups and failed one:

::

    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  drc ... lvs ... antenna ... routing ... frozen ... rebuilt ... mutants ... coverage
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for slice_conceal_bist: run once with --record, and commit it
    SIGNOFF FAIL slice_conceal_bist (not signed off): 31 passed; failed: record; not applicable: levels, faults

The record check needs a row written by a run with ``--record``, which a release run can't make. A run with ``--record`` and every group but drc (30 passed, SIGNOFF PARTIAL) wrote it, and the release run made again on the same layout ended in **SIGNOFF PASS** (32 groups passed, ``PASS  record  20 of 20 items passed``), with the same figures. The drc check of the release run leaves the kit's extra rules out above 10,000 cells; the run with them on the same GDS (``make signoff-extra-bist``) had not ended after 98 minutes when this record was written. It was made in the release 1.3 run, on the same GDS rebuilt from a clean checkout, and found nothing in 7,816 s (``runs/release_1_3.rst``). Figures:

- Setup: +0.279 / +2.564 / +2.923 ns at slow / typical / fast; shift +2.593 ns at slow. The worst path is ``registers.reg_pic_height[3]`` to ``release_control.picture_size[9]``, a setting that crosses the strip to the release unit at the east end (+0.672 ns on the flow's extraction; bist-route6 read +0.669 ns at slow over all paths).
- Hold: +0.166 / +0.100 / +0.032 ns; shift +0.080 ns at fast.
- Worst slew 0.945 ns (``store.unread_gate``), fanout at most 8, capacitance at most 50.7 fF.
- ``clk`` arrival at slow 1.79 ns mean, skew 0.35 ns, port-register skew 0.08 ns, clock slew 96 ps; ``clk_cfg`` 0.77 ns.
- 55,041 cells synthesized, 68,243 placed, 10,274 registers, 55.6% utilization, 1,727 hold buffers (1.87% of cell area).
- Workload power 20.93 mW: clock 5.05, sequential 11.24, combinational 4.54, macros 0.09 mW. IR drop 0.048%.
- Coverage 99.5% of lines and 96.8% of branches; mutants 28 of 30 and 17 of 20 caught (two survivors in all and three in control, named in the README's open items).

Own checks on bist-route7, each passing, and each -test target failing as it must: route and hold-buffer check, port distances (at most 140.3 um, ``fs_wready`` and ``fs_rvalid`` by wire delay), current density (Metal1 rails 14.1% of their rating), timing model within 5 ps, abstract, memory cones, LEF boundary, scan flush (10,274 flops in 9 chains), reset from an unknown state, memory off with every self-test enable (none on in 4,800 shift and 9 capture cycles), the self-test at gate level (12,288 cycles, 102.15 mW at typical), resets on the final netlist (36 runs and ``rst_n`` in mid-test), shift power (31.27 mW) and the ECO stage's test. ``make reset-x-check-bist-test`` first failed: the reset-off fault could not pass the hold delay cell that bist-route7 has on every output port, and the fault script now passes delay cells.

Worst shift paths and insertion (review item N1, ``make shift-paths-bist``): the shift-mode setup slack is again set by the ``rst_n`` recovery bound from the pin (+2.767 ns on the flow's extraction, against +1.161 ns in lp-route7, whose reset net ran through about 25 repair buffers); ``clk`` insertion at slow is 1.42 to 1.96 ns in shift mode and ``clk_cfg`` 0.75 to 0.82 ns, which the register port's clock gate sets as in the low-power derivative.

CI time (review item N5)
------------------------

``make test`` now prints each group's time. On a clean clone of commit e22be30, with an empty ``HOME`` and build folder, CI passed in 1,375 s while two sign-off runs of the derivative shared the machine; the groups took 16 s (model-test), 549 (bench), 144 (bench-feco), 655 (ci-bist), 297 (ci-flow), 401 (ci-layout), 604 (ci-lp) and 1,231 s (ci-mutants), in three lanes side by side, the longest lane being the mutant proofs and runs. The rise from 903 to 1,550 s at release 1.2 came with the low-power derivative's group (ci-lp, 389 to 651 s in these runs) and the mutant group's new proofs; the same CI run alone, the figure that the 20-minute aim refers to, was not made in this session. It was made after the release 1.3 run: 1,278 s on commit 39bbb53 and 1,118 s on commit 38d153e (``runs/release_1_3.rst``).
