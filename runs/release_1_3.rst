Release 1.3: the memory BIST derivative beside the four released revisions
==========================================================================

Release 1.3 was checked by ``make signoff`` on a fresh clone of commit 39bbb53, with its build folder linked to an empty cache folder, on December 24. It ran synthesis of the base, the low-power derivative and the memory BIST derivative, the base layout to GDS, the ECO stage on it, the functional ECO on that, the low-power derivative's layout to its sized final database, the memory BIST derivative's layout to its final database after its ECO stage, the five sets of views and the functional ECO's reference synthesis. Nothing was taken from an earlier build. Then, in a first phase, came the four released revisions' whole sign-offs with the release bars (``signoff run --release``) in two lanes, beside a third lane of 3 threads with the mutant proofs of the functional ECO and the low-power derivative; in a second phase, the memory BIST derivative's whole sign-off with the release bars followed by the released, frozen and hand-off checksums and the own checks of all five revisions, beside the drc check with the kit's extra design rules on the memory BIST derivative's GDS (``make signoff-extra-bist``).

A release run of a block of over 10,000 cells leaves the kit's extra design rules out of its drc check, so ``make signoff`` runs them on the new GDS separately. The four released revisions' extra-rule runs were left out: ``make handoff-check`` in the same run found their GDS files with the checksums recorded in ``runs/handoff.sha256`` from the release 1.2 run, whose extra-rule runs passed on those GDS files (``runs/release_1_2.rst``).

Order and time
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Took
   * - Synthesis, five layouts, views and the reference synthesis
     - 02:50:34
     - 03:10:38
     - 20 min 4 s
   * - Base sign-off (``build/signoff/full``), drc 1,535 s, beside the low-power derivative's
     - 03:10:38
     - 03:43:27
     - 32 min 49 s
   * - Low-power derivative's sign-off (``build/signoff/lp``), drc 1,586 s
     - 03:10:38
     - 03:43:37
     - 32 min 59 s
   * - Functional-ECO sign-off (``build/signoff/feco``), drc 1,540 s, after the base's
     - 03:43:39
     - 04:15:52
     - 32 min 13 s
   * - ECO sign-off (``build/signoff/eco``), drc 1,739 s, after the low-power derivative's
     - about 03:43:40
     - 04:16:02
     - about 32 min
   * - Mutant lane, 3 threads (``build/signoff/mutants.log``)
     - 03:10:38
     - 04:05:31
     - 54 min 53 s
   * - Memory BIST derivative's sign-off (``build/signoff/bist``), drc 2,013 s
     - 04:16:18
     - 04:56:19
     - 40 min 1 s
   * - Checksums and own checks of the five revisions, after the sign-off above
     - 04:56:19
     - about 06:26:30
     - about 90 min
   * - Extra design rules on the memory BIST derivative's GDS, 3 threads (``build/signoff/bist_extra``)
     - 04:16:18
     - 06:26:34
     - 7,816 s (2 h 10 min)
   * - ``make signoff`` in all
     - 02:50:34
     - 06:26:38
     - 216 min 4 s, status 0

The extra-rule run was the longest step. Its largest rule set, which runs on one core, took from 04:27 to 06:14. The own checks' largest parts were the held-output proofs' failing inputs (about 28 minutes, most of it the extrapolator's mutant) and the memory BIST derivative's gate-level runs. Memory use stayed under 20 GB in the first phase.

Sign-off
--------

::

    SIGNOFF PASS slice_conceal: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS slice_conceal_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_feco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_lp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_bist: 32 passed; not applicable: levels, faults

Each report says ``"release": true``. The lock check passed in all five, every ``rebuilt`` check found the committed views equal to those just built (6 of 6 in each), and every record check held the figures within 2% of ``runs/signoff.csv`` (19 or 20 items). The memory BIST derivative's frozen check held its ports, pins, pin order and outline to the low-power derivative's DEF.

The drc check with the extra rules (``signoff run signoff/slice_conceal_bist.toml -j 3 --only drc``) found no marker::

    PASS  drc          3 of 3 items passed, 7816 s
            note: density was not checked
    SIGNOFF PARTIAL slice_conceal_bist (not signed off): 1 passed; not run: ...

That run reports SIGNOFF PARTIAL, since it runs one check; its GDS is the one that the whole run with the release bars signed off. Density was not checked, as the block has no fill.

.. list-table:: The memory BIST derivative's sign-off figures beside the low-power derivative's (ns, mW), this run
   :header-rows: 1

   * - Figure
     - Low-power derivative, lp-route7
     - Memory BIST derivative, bist-route7
   * - Setup WNS func, slow / typical / fast
     - +0.377 / +2.580 / +2.974
     - +0.279 / +2.564 / +2.923
   * - Hold WNS func, slow / typical / fast
     - +0.160 / +0.122 / +0.060
     - +0.166 / +0.100 / +0.032
   * - Workload power at typical
     - 20.19
     - 20.93
   * - Synthesized cells
     - 51,122
     - 55,041
   * - Cell area
     - 1.0553 mm2
     - 1.1795 mm2
   * - Mutants caught, all / control
     - 86.7% / 85.0%
     - 93.3% / 85.0% (28 of 30, 17 of 20)

Each figure is the worst of the register and port checks of its kind. The worst setup path at slow runs from the picture-height setting ``registers.reg_pic_height[3]`` to ``release_control.picture_size[9]``; at typical it starts at ``fs_awready``, and at fast it is the output ``rel_data[8]``. The worst hold path at slow ends at bank 6's ``A_DIN[31]``; at typical and fast it runs from map 2's collar to its macro's ``A_BIST_ADDR[5]``, +0.032 ns at fast, against the low-power derivative's worst of +0.060 ns at a bank's ``A_DIN``.

Checksums
---------

::

    released-check: 79 released sources and 40 of the low-power derivative unchanged, none added
    build/layout/final/slice_conceal.v: OK
    build/layout/final/slice_conceal.def: OK
    handoff-check: 45 views have the recorded checksums
    handoff-check-test: the changed netlist was refused

The four released revisions were rebuilt bit for bit: the base and ECO revisions from the sources of release 1.0.1, the functional ECO with the checksums of release 1.1 and the low-power derivative with those of release 1.2. The memory BIST derivative was rebuilt with the checksums recorded from the working build of bist-route7, so its views, GDS among them, equal those of its first whole sign-off.

Own checks
----------

Every own check of the five revisions passed, each with its failing-input target where it has one. For the memory BIST derivative::

    the boundaries are equal: 640 pins in the same order, shapes and places
    lef-check-bist-test: the moved pin was found
    bist-eco-test: the weakened input was repaired and the weakened result refused
    bist-compare: 15 runs passed with every output and macro access equal to the low-power derivative's and no self-test pin raised (bist/design.json)
    bist-compare-test: the marker in STATUS and the raised A_BIST_EN were found
    bank3_stuck_bit: stuck_bit in u_bank3, FAIL 008 valid 1 macro 3 element 2 address 300: PASS
    bank3_no_rise: no_rise in u_bank3, FAIL 008 valid 1 macro 3 element 2 address 77: PASS
    bank3_address_alias: address_alias in u_bank3, FAIL 008 valid 1 macro 3 element 1 address 450: PASS
    bank3_coupling_flip: coupling_flip in u_bank3, FAIL 008 valid 1 macro 3 element 1 address 511: PASS
    bank3_mask_stuck: mask_stuck in u_bank3, FAIL 008 valid 1 macro 3 element 12 address 0: PASS
    map1_stuck_bit: stuck_bit in u_map1, FAIL 200 valid 1 macro 9 element 1 address 201: PASS
    map1_no_fall: no_fall in u_map1, FAIL 200 valid 1 macro 9 element 1 address 200: PASS
    map1_address_double: address_double in u_map1, FAIL 200 valid 1 macro 9 element 2 address 130: PASS
    map1_coupling_set: coupling_set in u_map1, FAIL 200 valid 1 macro 9 element 2 address 97: PASS
    map1_mask_stuck: mask_stuck in u_map1, FAIL 200 valid 1 macro 9 element 1 address 0: PASS
    invert_tie: no fault, FAIL 210 valid 1 macro 4 element 1 address 0: PASS
    bank3_unselected: stuck_bit in u_bank3, FAIL 000 valid 0 macro 0 element 0 address 0: PASS
    bist-fault-runs-test: wrong_macro: FAIL reads 010, expected 008
    bist-fault-runs-test: wrong_record: BIST_FIRST_FAIL reads 890100c8 (macro 9 element 1 address 200), expected 890300c8
    bist-fault-runs-test: no_macro: the fault went to 0 macros
    DONE 12288 clk cycles after the start's acknowledge (the polls put it between 12271 and 12311)
    self-test power PASSED: every macro pin annotated, report in build/bist_gate/clean/power.txt
    bist-gate-test-test: INVERT of macro 3 failed that macro at element 1, address 0, and the activity without A_BIST_EN was refused
    lp-reset-check: 36 runs passed on build/bist/final/slice_conceal.v
    bist-reset-check-final-test: the locked bench failed on the closed gate, and A_BIST_EN without its reset stayed high after rst_n
    scan shift PASSED: every bit compared after its chain's length
    scan-check-bist-test: the cut chain and the skipped flop were both found
    reset X check PASSED: no control output unknown after reset
    reset-x-check-bist-test: fs_arvalid without reset was found in both netlists
    memory off check PASSED: every macro and self-test enable held low in test mode
    memory-off-check-bist-test: the A_BIST_EN on a scan input was found
    shift power PASSED: every macro pin annotated in 1 revisions, report in build/simcheck/bist/shift_power.txt
    shift-power-bist-test: the activity without A_BIST_EN was refused
    lp-proofs-held: 2 units proved
    lp-proofs-held-test: both mutants found unequal, at fs_araddr and bank_address

The self-test on the final netlist took 12,288 ``clk`` cycles from the start's acknowledge and drew 102.15 mW at typical, 77.33 mW of it in the twelve macros (72.20 in the eight banks, 5.13 in the four map macros). That figure is an estimate: 48.4% of the nets held unknown values in the window on average, and the report lists the held nets. The lines for the other four revisions are those of ``runs/release_1_2.rst``, with the same results.

The mutant lane::

    lp-mutants: 11 passed, 0 failed                   (store-read proof 886 s)
    lp-mutants-test: 9 checks failed on their faults, as they must
    feco-mutants-released: 7 passed, 0 failed
    feco-mutant-store-read-test: the proof failed on the written word in bank_data

The sign-off's own mutant check of the memory BIST derivative caught 28 of 30 mutants of the whole and 17 of 20 of the control logic. The survivors are named in ``build/signoff/bist.log``: an inverted ready in the write port's skid buffer, an in-flight flag of the extrapolator stuck at 1, the map's window flag and the register port's request stuck at 1 as conditions, and an inverted reset in a map collar's clock-gate enable.

Held outputs beyond the budget
------------------------------

In the same session, outside the release run, the extrapolator's held-output proof was given 3,600 s at 4 threads (``make lp-proof-held UNIT=vector_extrapolator LP_HELD_BUDGET=3600``, with a build folder of its own). It ended undecided as before: the search for a relation between the registers used up its share at 2,201 s, and no difference was found. The extrapolator and the map stay listed as unproved.

CI
--

``.ci/run`` on a clean clone of commit 39bbb53, with an empty ``HOME`` and an empty build folder, passed in 1,278 s (21 min 18 s) alone on the machine, after the release run had ended (review item N5). The groups took, in their three lanes side by side: model-test 17 s, bench 532, bench-feco 157 and ci-bist 537 s (1,243 s in all); ci-flow 246, ci-layout 320 and ci-lp 593 s (1,159 s); ci-mutants 1,265 s. The longest lane is the mutant group's, and the three lanes end within about two minutes of each other with the machine's cores busy, so the run is 78 s over the 20 minutes that CI aims at, and a shorter CI needs less work in each lane, not another order of the groups. The CI run of the landing of the same commit passed in 936 s; where that difference comes from was not read. A second run alone, on a clean clone of commit 38d153e, which changes only documents after 39bbb53, passed in 1,118 s (18 min 38 s): bench lane 1,108 s (16, 476, 123 and 493 s), layout lane 994 s (235, 268 and 491 s), ci-mutants 964 s. So CI time alone on this machine varied by 160 s between two runs of the same tests, one over the aim and one under it.
