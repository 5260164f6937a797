Release 1.1: three revisions, the memories held off in test mode
================================================================

Release 1.1 was checked by ``make signoff`` on a fresh clone of commit 2653f8e, beside the locked limits, with its build folder linked to an empty cache folder. It ran synthesis, the base layout to GDS, the ECO stage on it, the functional ECO on that, the new RTL's synthesis as the functional ECO's equivalence reference, and the three sets of views. Then came the three whole sign-offs with the kit's extra design rules and the comparison of the committed views, the released, frozen and hand-off checksums, and the project's own checks of all three revisions. Nothing was taken from an earlier build. The later commits of the release add the functional ECO's mutant checks (run on their own and in CI, below), documents and these records. None of them changes a file that the run built from, apart from the new ``eco/mutants.mk`` and its test files and the ``ci-mutants`` line of the Makefile.

Order and time
--------------

Three whole sign-offs side by side would not fit in the machine's 47 GB, since two took up to 35 GB in release 1.0.1. ``make signoff`` therefore runs them with ``make -j 2``. The base and ECO sign-offs start together, and the functional ECO's starts when the first of them ends. Each runs at 6 threads. A reading while the base and ECO sign-offs ran, with a 3-thread mutant run beside them, showed 32 GB in use.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Took
   * - Synthesis, three layouts, views and the reference synthesis
     - 03:36:47
     - 03:40
     - about 4 min
   * - Base sign-off (``build/signoff/full``), drc 4,217 s
     - 03:40
     - 04:51:00
     - about 71 min
   * - ECO sign-off (``build/signoff/eco``), drc 4,247 s
     - 03:40
     - 04:51:31
     - about 71 min
   * - Functional-ECO sign-off (``build/signoff/feco``), drc 4,449 s
     - 04:51:31
     - 06:05:17
     - about 74 min
   * - Checksums and own checks of the three revisions
     - 06:05:17
     - 06:15
     - about 10 min

The whole run took 9,500 s (2 h 38 min) and ended with status 0.

Sign-off
--------

::

    SIGNOFF PASS slice_conceal: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS slice_conceal_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_feco: 32 passed; not applicable: levels, faults

The lock check passed in all three. Every record check held its figures within 2% of ``runs/signoff.csv``, and every ``rebuilt`` check found the committed views equal to those just built (6 of 6 in each). The drc check ran the main and extra rule decks and found no marker in any GDS. Density was not checked, as the block has no fill.

.. list-table:: Sign-off figures (ns)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Functional ECO
   * - Setup WNS, slow / typical / fast
     - +0.725 / +2.595 / +2.907
     - +0.725 / +2.595 / +2.907
     - +0.711 / +2.593 / +2.906
   * - Hold WNS, slow / typical / fast
     - +0.170 / +0.109 / +0.059
     - +0.150 / +0.089 / +0.039
     - +0.150 / +0.089 / +0.038
   * - Shift mode, setup / hold
     - +1.914 / +0.059
     - +1.914 / +0.039
     - +1.914 / +0.098
   * - Cells added / resized / moved (frozen check)
     - none
     - 11 / 1 / 0
     - 22 / 0 / 0
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 17 of 20

The functional ECO's shift hold rose because its ``A_MEN`` pins are held low in shift mode and no longer timed. Its frozen check held ports, clock tree, pins, pin order and outline to the ECO revision's DEF, and its equiv check compared the final netlist register by register with the new RTL synthesized by the base's script (``make feco-synth``). Its goals held the changed share to 0.035% and the added cells to 22.

Checksums
---------

::

    released-check: 27 released sources unchanged
    build/layout/final/slice_conceal.v: OK
    build/layout/final/slice_conceal.def: OK
    handoff-check: 27 views have the recorded checksums
    handoff-check-test: the changed netlist was refused

The base and ECO revisions were rebuilt bit for bit from the sources of release 1.0.1, and the functional ECO's GDS (dates blanked), netlist, SPEF and text views came out with the checksums recorded in ``runs/handoff.sha256`` from the working build.

Own checks of the functional ECO
--------------------------------

Every own check passed on the three revisions, each with its failing-input target where it has one. For the functional ECO:

::

    feco-proof-rtl: equivalent, 3273 compare points (...), scan_en=0 held, wall time 60.8 s
    feco-proof-eco: equivalent, 48647 compare points (...), test_mode=0 held, wall time 1.6 s
    feco-proof-test-mode: equivalent, 48647 compare points (...), test_mode=1 held, wall time 1.7 s
    feco-proof-rtl: not equivalent, as expected, at store.u_bank0.u_macro.A_MEN
    feco-proof-eco: not equivalent, as expected, at store.u_bank3.u_macro.A_MEN
    feco-proof-test-mode: not equivalent, as expected, at the 12 A_MEN pins
    feco:  4800 shift and 9 capture cycles in 4 windows, a macro enabled in 0 shift and 0 capture cycles
    eco:   4800 shift and 9 capture cycles in 4 windows, a macro enabled in 4796 shift and 9 capture cycles

.. list-table:: Shift power at the typical corner, 25 MHz on both clocks (``make shift-power``)
   :header-rows: 1

   * - Revision
     - Total (mW)
     - Macros (mW)
     - Macros' share
   * - ECO
     - 30.165
     - 5.654
     - 18.7%
   * - Functional ECO
     - 26.608
     - 2.223
     - 8.4%

The other checks of the functional ECO passed as on the working build (``runs/feco_route11.rst``, ``runs/feco_simulation.rst``): outline, routed layout, port distances, current density (14.0% of the rating on the Metal1 rails at worst, as in the other revisions), timing model within 3.9 ps of flat timing, abstract, memory cones, LEF equal to the ECO revision's apart from the header, ``A_MEN`` slack table, scan shift through the nine chains, reset from unknown, and the test-mode bench on the RTL with its failing copy.

Not in this run
---------------

- The functional ECO's mutant checks (``make feco-mutants``: survivor 99 proved equal, survivor 19 caught by the held-word run) were added after the run. They passed on their own in 3 min 50 s and in CI.
- ``signoff run --release`` was not run for release 1.1.

CI
--

``.ci/run`` on a clean clone of commit be384b8, with an empty ``HOME`` and an empty build folder, passed in 933 s (15 min 33 s) while the functional ECO's sign-off ran beside it: ``ci-mutants`` 5 passed (with ``feco-mutants``), ``ci-flow`` 14 passed (with the released sources' checksums), ``ci-layout`` 16 passed, and the functional ECO's design file, bench and test-mode bench.
