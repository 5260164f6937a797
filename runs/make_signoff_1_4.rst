make signoff on the layouts of release 1.4
==========================================

We ran ``make signoff`` on a new checkout of commit 9dd83e4, on a newly provided machine with an empty build folder, on December 26. The five layouts that it covers were built first from the empty folder, in the order that their inputs need (``make views``, ``views-eco``, ``views-feco``, ``feco-synth``, ``views-lp``, ``views-bist``, 559 s in all), and ``make signoff`` then found them up to date. Its own checks also built the spare-cell and metal-only layouts, whose views the hand-off check reads. Every layout came out with its recorded checksums: ``freeze-check`` passed on the base netlist and DEF, and ``handoff-check`` found all 63 views of the seven revisions (GDS, netlists, SPEF and text views) equal to ``runs/handoff.sha256``.

All five whole sign-offs ended in SIGNOFF PASS with the release bars, and the drc check with the kit's extra rules found nothing on the memory BIST derivative's GDS. Four of the 100 own checks failed, so ``make signoff`` ended with status 1 and make with 2. These four are misses of the layouts, and no check or limit was changed for them.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Took
   * - Base sign-off (``build/signoff/full``), then the functional ECO's (``build/signoff/feco``)
     - 14:26:57
     - 15:12:01
     - 45 min 4 s
   * - Low-power derivative's sign-off (``build/signoff/lp``), then the ECO's (``build/signoff/eco``)
     - 14:26:57
     - 15:14:07
     - 47 min 10 s
   * - Mutant lane, 3 threads (``build/signoff/mutants.log``)
     - 14:26:57
     - 15:45:10
     - 78 min 13 s
   * - Memory BIST derivative's sign-off (``build/signoff/bist``)
     - 15:45:10
     - 16:05:01
     - 19 min 51 s
   * - Checksums and own checks of the five revisions
     - 16:05:01
     - 16:46:58
     - 41 min 57 s
   * - Extra design rules on the memory BIST derivative's GDS, 3 threads (``build/signoff/bist_extra``)
     - 15:45:10
     - 16:46:56
     - 3,704 s in its drc check
   * - ``make signoff`` in all
     - 14:26:57
     - 16:46:58
     - 8,401 s, status 1

Sign-off
--------

::

    SIGNOFF PASS slice_conceal: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS slice_conceal_lp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_feco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_bist: 32 passed; not applicable: levels, faults

    PASS  drc          3 of 3 items passed, 3704 s
    SIGNOFF PARTIAL slice_conceal_bist (not signed off): 1 passed; not run: ...

The figures equal those of the runs of December 25 (``runs/port_rules_second.rst``): setup WNS at slow +0.638, +0.638, +0.638, +0.408 and +0.513 ns, and workload power 59.12, 59.12, 59.13, 21.21 and 21.58 mW for the base, ECO, functional-ECO, low-power and memory BIST layouts. The extra-rule run reports SIGNOFF PARTIAL because it runs one check. Its GDS is the one that the whole run signed off. The mutant lane passed: ``lp-mutants`` 11 of 11, ``feco-mutants-released`` 7 of 7, ``feco-mutant-store-read`` (1,338 s), ``bist-mutants`` 9 of 9, and each failing case failed on its fault.

Own checks
----------

The summary that ``make signoff`` now prints (``scripts/check_summary.py``) gives, on this run's log::

    own checks: 96 of 100 passed
    own checks failed: outline-eco outline-feco outline-lp port-distance-bist

The checks of scan shift, reset from an unknown state, memories off in test mode, shift power, supply current density, timing model, abstract, memory cones, gate-level self-test and reset, the LEF comparisons and the power tables passed on all the layouts that they read.

The outline check derives a core from the cells and macros of a DEF at the 52% utilization of RTL freeze and the 4:1 aspect, and holds the flow's core to it within 1%. On the base it reads the placed DEF and passes (derived 4,337.76 um wide, 0.7% from the flow's 4,305.60). On the ECO, functional-ECO and low-power layouts it reads the final DEF, whose clock tree and hold buffers the placed base does not hold:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area (um2)
     - Derived core (um)
     - Off the flow's 4,305.60 x 1,077.30 um
     - Utilization in that core
   * - eco-route14
     - 1,096,424
     - 4,380.96 x 1,096.20
     - 1.7%, 1.7%
     - 53.8%
   * - feco-route14
     - 1,096,678
     - 4,381.44 x 1,096.20
     - 1.7%, 1.7%
     - 53.8%
   * - lp-route9
     - 1,098,819
     - 4,383.36 x 1,096.20
     - 1.8%, 1.7%
     - 53.8%

The ECO and functional-ECO revisions keep the frozen base's outline, and the low-power derivative takes the functional ECO's, so none of these can change its outline. Meeting the check would take 38,700 to 41,100 um2 (3.5 to 3.7%) less cell area in these final layouts. Release 1.3's final layouts, with 1.055 mm2 of cells, passed it, and those of release 1.4 hold 1.096 to 1.099 mm2.

The port-distance check holds each port's farthest register within 250 um of its pin and its wires within 0.25 ns. On the memory BIST derivative's layout (bist-route9), 19 of its 328 frame-store ports fail the distance, though no wire is slower than 0.026 ns:

::

    FAIL: group fs_: fs_bvalid reaches response_taken$_DFF_PP0_/D at 864.9 um, over 250 um (19 of 328 ports over a limit)

The other 18 are ``fs_wdata`` bits, whose registers stand 439.3 to 584.1 um from their pins (``build/bist/port_distance/routed_ports.txt``). On lp-route9 the same registers stand beside their pins, for example 30.2 um for ``fs_wdata[62]`` and 17.8 um for ``fs_wdata[8]``. In bist-route9 they are in the south port-register strip, but each at another bit's place in the group of pins: the register of ``fs_wdata[62]`` (pin at x = 2,548.3 um) stands at x = 1,964.6 um, and that of ``fs_wdata[8]`` (pin at 2,010.7 um) at 2,508.5 um. The strip holds port registers within 48 um of the core's edge but not along it. ``response_taken``, which the BIST derivative's top adds behind ``fs_bvalid``, stands at x = 1,865.3 um against its pin's 2,724.0 um. Why the placer took another order here than in the low-power derivative was not analysed. A mend needs the BIST flow to place these registers along the edge as well, and a new layout, and the spare-cell revision's flow reads the same BIST flow files.

The other failures in the log are the bad inputs of the -test targets, which must fail. In the run on 9dd83e4 the bad-input simulations of ``scan-check-bist-test`` and ``reset-x-check-bist-test`` printed their logs' last lines (``ERROR chain 3: no length found``, ``ERROR chains hold 9410 flops``, ``ERROR at 91.7 ns: fs_arvalid is x``), and ``memory-off-check-bist-test`` prints the failure that it must find (``memory off check FAILED: an enable was on in 2398 shift and 3 capture cycles``). Each of those targets passed.

Second run
----------

``make signoff`` ran again in the same build folder on commit d5ee9e4, which adds the own checks' summary and keeps the bad-input simulations' output in their logs, from 16:56:08 to 19:05:50 (7,782 s, status 1). The layouts were up to date. The five sign-offs ended in SIGNOFF PASS with the same figures, the extra rules found nothing on bist-route9's GDS (3,960 s), and the mutant lane passed. The own checks ended with::

    own checks: 96 of 100 passed
    own checks failed: outline-eco outline-feco outline-lp port-distance-bist

No ERROR or FATAL line of the scan and reset checks' bad inputs reached the output.

CI on a clean clone of commit e216b90, with an empty ``HOME``, passed in 798 s beside this run's second phase (ci-mutants the longest lane).

Found and not mended
--------------------

- ``make views-lp`` or ``make lp`` on an empty build folder fails at once (``cat: build/feco/final/slice_conceal.def: No such file or directory``), since the low-power derivative's placement reads the functional ECO's final DEF for its pins and macros but has no rule that builds it. ``make signoff`` lists the layouts in order and builds them one at a time, so it is not affected.
- The spare-cell revision is laid out with the BIST flow's placement settings, and its port distances were not run here.

What was not run
----------------

- ``make signoff`` covers neither the spare-cell nor the metal-only revision's sign-off and own checks, and the kit's extra rules ran on the memory BIST derivative's GDS alone. The six other GDS files of release 1.4 have not been checked with them.
