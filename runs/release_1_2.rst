Release 1.2: the low-power derivative beside the three released revisions
=========================================================================

Release 1.2 was checked by ``make signoff`` on a fresh clone of commit 62d02a8, beside the locked limits, with its build folder linked to an empty cache folder and an empty ``HOME``. It ran synthesis of the base and the derivative, the base layout to GDS, the ECO stage on it, the functional ECO on that, the derivative's layout from its synthesis to its sized final database, the four sets of views and the functional ECO's reference synthesis. Then came the four whole sign-offs with the release bars (``signoff run --release``) two at a time, the mutant proofs of the functional ECO and the derivative in a lane of 3 threads beside them, and the released, frozen and hand-off checksums and the project's own checks of all four revisions. Nothing was taken from an earlier build. Commit 62d02a8 also holds drafts of the README, the integration notes and the run table, which no build step reads.

A release run of a block of over 10,000 cells leaves the kit's extra design rules out of its drc check (the sign-off's ``decks`` notes: "a ``--release`` of over 10,000 cells leaves out the extra ones"). So the drc check with the extra rules was run again on each revision's GDS in the same build folder, by ``make signoff-extra-rules`` from a clone of commit 89faa87, which adds only that target to the Makefile and makes it part of ``make signoff``. Together the two runs cover every check of a whole sign-off with the extra rules, under the release bars.

Earlier attempts
----------------

- On commit 56a7dc3 the derivative's ``rebuilt`` check failed on all six text views. They had been written in the working build from the unsized layout, since the unsized stage also writes the flow's final files and a rerun with an unchanged sized database had left them there (``runs/lp_route.rst``, lp-route7). The run was stopped; commit 718442c keeps the final stage's database in ``build/lp/final`` and rewrites the views from it.
- On commit e22035d (3,568 s) all four sign-offs ended in SIGNOFF PASS with the release bars, but the derivative's store-read proof did not end within its 1,200 s time-out beside two sign-offs (it took 607 s alone), and ``make signoff`` stopped before the own checks. Commit 62d02a8 gives that proof 3,600 s, runs it first in its lane, and has ``make signoff`` run the own checks even after a failed lane.

Order and time
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Took
   * - Synthesis, four layouts, views and the reference synthesis
     - 16:10:37
     - 16:21:10
     - 10 min 33 s
   * - Derivative sign-off (``build/signoff/lp``), drc 1,128 s, beside the base's
     - 16:21
     - 16:43:40
     - about 22 min
   * - Base sign-off (``build/signoff/full``), drc 1,314 s
     - 16:21
     - 16:43:06
     - about 22 min
   * - ECO sign-off (``build/signoff/eco``), drc 1,202 s, after the derivative's
     - 16:43:40
     - 17:07:58
     - about 24 min
   * - Functional-ECO sign-off (``build/signoff/feco``), drc 1,214 s, after the base's
     - 16:43:06
     - 17:05:51
     - about 23 min
   * - Mutant lane, 3 threads (``build/signoff/mutants.log``)
     - 16:21
     - 16:57:59
     - about 37 min
   * - Checksums and own checks of the four revisions
     - 17:07:58
     - 17:24:57
     - about 17 min
   * - ``make signoff`` in all
     - 16:10:37
     - 17:24:57
     - 4,460 s (74 min 20 s), status 0
   * - Extra design rules, four revisions side by side at 3 threads (commit 89faa87)
     - 17:09:37
     - 18:30:07
     - 4,830 s (80 min 30 s), status 0

The drc checks took about 20 minutes here against about an hour in release 1.1, since the release bars leave out the extra rules, which ran separately. The four extra-rule runs side by side used up to 40 GB of the machine's 47 GB, the largest rule set (about 3.1 GB each) taking about 64 minutes.

Sign-off
--------

::

    SIGNOFF PASS slice_conceal: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS slice_conceal_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_feco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_lp: 32 passed; not applicable: levels, faults

Each report says ``"release": true`` and lists nothing as not run. The lock check passed in all four, every ``rebuilt`` check found the committed views equal to those just built (6 of 6 in each), every record check held the figures within 2% of ``runs/signoff.csv`` (19 or 20 items), and the derivative's frozen check held its ports, pins, pin order and outline to the functional ECO's DEF.

The drc check with the extra rules (``signoff run CONFIG -j 3 --only drc``, six extra rule sets each) found no marker in any of the four GDS files::

    slice_conceal        PASS  drc  3 of 3 items passed, 4702 s
    slice_conceal_eco    PASS  drc  3 of 3 items passed, 4683 s
    slice_conceal_feco   PASS  drc  3 of 3 items passed, 4752 s
    slice_conceal_lp     PASS  drc  3 of 3 items passed, 4826 s

Each such run reports SIGNOFF PARTIAL, since it runs one check; its GDS is the one that the whole run with the release bars signed off. Density was not checked, as the block has no fill.

.. list-table:: Sign-off figures (ns, mW)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Functional ECO
     - Derivative
   * - Setup WNS func, slow / typical / fast
     - +0.725 / +2.595 / +2.907
     - +0.725 / +2.595 / +2.907
     - +0.711 / +2.593 / +2.906
     - +0.377 / +2.580 / +2.974
   * - Hold WNS func, slow / typical / fast
     - +0.170 / +0.109 / +0.059
     - +0.150 / +0.089 / +0.039
     - +0.150 / +0.089 / +0.038
     - +0.160 / +0.122 / +0.060
   * - Shift mode, setup at slow / hold at fast
     - +1.914 / +0.059
     - +1.914 / +0.039
     - +1.914 / +0.098
     - +0.785 / +0.096
   * - Workload power at typical: total / clock / sequential / combinational / macro
     - 55.864 / 16.317 / 34.997 / 4.460 / 0.090
     - 55.866 / 16.318 / 34.997 / 4.461 / 0.090
     - 55.874 / 16.326 / 34.997 / 4.462 / 0.090
     - 20.190 / 4.618 / 11.014 / 4.468 / 0.090
   * - Static IR drop
     - 0.087%
     - 0.087%
     - 0.087%
     - 0.052%
   * - Mutants caught, all / control
     - 93.3% / 90.0%
     - 93.3% / 90.0%
     - 90.0% / 85.0%
     - 86.7% / 85.0%
   * - Placed cells
     - 62,123
     - 62,134
     - 62,156
     - 63,772

Checksums
---------

::

    released-check: 79 released sources unchanged, none added
    build/layout/final/slice_conceal.v: OK
    build/layout/final/slice_conceal.def: OK
    handoff-check: 36 views have the recorded checksums
    handoff-check-test: the changed netlist was refused

The base and ECO revisions were rebuilt bit for bit from the sources of release 1.0.1, the functional ECO with the checksums of release 1.1, and the derivative with the checksums recorded from the working build after the views were rewritten (commit 718442c); its final DEF is 817baad..., as in the views' headers.

Own checks
----------

Every own check of the four revisions passed, each with its failing-input target where it has one. For the derivative::

    lp-compare: 15 runs passed with every output and macro access equal to the functional ECO's (lp/design.json)
    lp-compare-test: the late acknowledge and the idle map read were found
    lp-proofs-units: 7 units proved
    lp-proofs-test: the late acknowledge was found unequal at cfg_ack
    lp-reset-check: 36 runs passed on build/lp/final/slice_conceal.v
    memory off check PASSED: every macro held off in test mode
    the boundaries are equal: 640 pins in the same order, shapes and places
    lef-check-lp-test: the moved pin was found, and changed obstructions and antenna figures passed
    power table PASSED: every class within 1.0% of the sign-off's figures

Its scan flush through the nine chains, reset from unknown, outline, routed-layout check (1,209 hold buffers, 1.21% of cell area), port distances (at most 147.5 um and 0.007 ns, ``fs_rvalid`` and ``fs_wready`` judged on wire delay), current density (14.7% of the rating on the Metal1 rails at worst, 1.1% in the rail via stacks, 1.9% on a TopMetal1 strap), timing model (every port within 5 ps of flat timing), abstract and memory cones passed too.

.. list-table:: Idle power at typical, the project's idle workload (``make idle-power-feco``, ``idle-power-lp``), mW
   :header-rows: 1

   * - Class
     - Functional ECO
     - Derivative
   * - Clock
     - 15.746
     - 3.581
   * - Sequential
     - 17.542
     - 2.887
   * - Combinational
     - 0.745
     - 0.717
   * - Macro
     - 0.165
     - 0.162
   * - Total
     - 34.197
     - 7.347

The mutant lane::

    lp-mutants: 11 passed, 0 failed                   (store-read proof 575 s)
    lp-mutants-test: 9 checks failed on their faults, as they must
    feco-mutants-released: 7 passed, 0 failed
    feco-mutant-store-read: PASS in 561 s, and feco-mutant-store-read-test: the proof failed on the written word in bank_data

The released mark runs found 0 cycles of waiting in each of the 12 runs, which the check now requires.

CI
--

``.ci/run`` on a clean clone of commit e22035d, with an empty ``HOME`` and an empty build folder, passed in 1,501 s while the release run's build and first sign-offs ran beside it. The commits after it change the release targets, one proof's time-out, documents and records. On a clean clone of commit 8a5489e, alone on the machine, it passed in 1,550 s (ci-lp 4, ci-mutants 5, ci-flow 14 and ci-layout 16 passed), against 903 s at commit 11ac9f1; the cause of the longer time was not read.
