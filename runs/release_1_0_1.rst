Release 1.0.1: both revisions with the whole rule deck and the hand-off views
============================================================================

Release 1.0.1 was checked by ``make signoff`` on a fresh clone of commit 7f3c700 with an empty build folder: synthesis, the base layout to GDS, the ECO stage on it, both sets of views, the two whole sign-offs side by side (6 threads each) with the kit's extra design rules and the comparison of the committed views, and then the project's own checks of both revisions. Nothing was taken from an earlier build. The later commits of the release change only records and documents.

A first attempt on commit 921fd1b was stopped after 35 minutes: two ``signoff run --release`` runs had been started beside it on the working build, and the machine ran out of memory (47 GB), which killed the ECO sign-off. The release bars were run again after the release run, alone.

Rebuild
-------

The rebuilt base netlist and DEF have the checksums recorded at netlist freeze, and every committed view equals the one rebuilt::

    build/layout/final/slice_conceal.v: OK
    build/layout/final/slice_conceal.def: OK

The GDS, netlist and SPEF of both revisions have the checksums in ``runs/handoff.sha256`` (the GDS with its write dates blanked).

Sign-off
--------

Base revision (``signoff run signoff/slice_conceal.toml -j 6 --out build/signoff/full``)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  drc          3 of 3 items passed, 3786 s
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.7252 hold_slack_ns=0.059036 ...
    SIGNOFF PASS slice_conceal: 30 passed; not applicable: lock, frozen, levels, faults

ECO revision (``signoff run signoff/slice_conceal_eco.toml -j 6 --out build/signoff/eco``)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 3775 s
            note: density was not checked
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.7252 hold_slack_ns=0.039035 ...
    SIGNOFF PASS slice_conceal_eco: 31 passed; not applicable: lock, levels, faults

Both record checks held their figures within 2% of ``runs/signoff.csv``. The drc check ran the kit's main rule decks and its extra rules, 862 rules in all, and found no marker in either GDS. The extra rules had first been run alone on the working build of the same layouts (``signoff run --only drc``, 4 threads each, side by side): no marker in either, 61 min each. Density was not checked, as the block has no fill. Both sign-offs' ``rtl`` check passed with the note, as in every earlier run, that 65 of 30,428 compare points rest on 20,000 random cycles rather than a proof.

The lock check was not applicable in the fresh clone, which has no copy of the locked limits beside it. It passed in the release bars below, which ran in the working checkout. The drc check took 63 min in each sign-off, and the whole ``make signoff`` 66 min 50 s. The two sign-offs together used up to 35 GB of the machine's 47 GB.

Own checks
----------

Every own check passed on both revisions: outline, routed layout with the ECO forecast, scan shift, reset from unknown, port distances, current density, ECO changes, and the new checks of the timing model, the abstract and the logic around the memories, with the targets that must fail on a bad input (a model with ``tok_valid``'s setup arc 50 ps late, a LEF with ``tok_data[0]`` moved 1 um and one with a TopMetal2 shape, a netlist whose macro address starts at a flop without scan).

The timing model against flat timing, without the common clock path's credit, worst difference in ps by port group (model less flat, setup / hold), and the largest credit that flat timing took in the group, which the model can't give back:

.. list-table::
   :header-rows: 1

   * - Ports
     - Base slow
     - Base typical
     - Base fast
     - ECO slow
     - ECO typical
     - ECO fast
     - Credit, base / ECO (ps)
   * - ``cfg_`` in
     - +2.1 / -2.4
     - +2.0 / -2.3
     - +1.8 / -2.0
     - +2.1 / -2.4
     - +1.9 / -2.3
     - +1.7 / -1.9
     - 0 / 0
   * - ``fs_`` in
     - +1.2 / -1.5
     - -1.4 / -1.2
     - -1.2 / -0.9
     - +1.1 / -1.4
     - -1.0 / -1.1
     - -0.8 / -0.9
     - 0 / 0
   * - ``mf_`` in
     - +1.3 / -1.4
     - +1.0 / -1.1
     - +0.6 / -0.8
     - +1.2 / -1.3
     - +0.8 / -1.0
     - +0.6 / -0.8
     - 0 / 0
   * - ``rel_`` in
     - +0.6 / -1.1
     - +0.5 / -0.8
     - +0.4 / -0.6
     - +0.6 / -0.9
     - +0.3 / -0.8
     - +0.3 / -0.6
     - 0 / 0
   * - ``scan_in``
     - +1.8 / -2.1
     - +1.8 / -2.1
     - +1.6 / -1.9
     - +1.8 / -2.1
     - +1.7 / -2.1
     - +1.5 / -1.8
     - 0 / 0
   * - ``tok_`` in
     - +1.3 / -1.6
     - +1.0 / -1.2
     - +0.7 / -0.9
     - +1.3 / -1.4
     - +0.9 / -1.1
     - +0.7 / -0.9
     - 0 / 0
   * - ``cfg_`` out
     - -4.0 / +3.0
     - -3.3 / +2.4
     - -2.6 / +1.9
     - -3.9 / +3.0
     - -3.2 / +2.4
     - -2.5 / +1.9
     - 39 / 39
   * - ``fs_`` out
     - -3.2 / +2.1
     - -2.2 / +1.4
     - -1.6 / +0.9
     - -3.1 / +2.1
     - -2.1 / +1.3
     - -1.5 / +0.9
     - 98 / 101
   * - ``mf_`` out
     - -3.1 / +2.0
     - -1.9 / +1.1
     - -1.5 / +0.9
     - -3.0 / +2.0
     - -1.9 / +1.0
     - -1.4 / +0.9
     - 123 / 82
   * - ``rel_`` out
     - -3.0 / +2.1
     - -1.9 / +1.4
     - -1.6 / +0.9
     - -2.8 / +2.1
     - -1.9 / +1.3
     - -1.5 / +0.9
     - 65 / 65
   * - ``tok_`` out
     - -3.0 / +2.0
     - -2.0 / +1.4
     - -1.4 / +0.8
     - -2.8 / +2.0
     - -2.0 / +1.3
     - -1.4 / +0.9
     - 33 / 33

The tolerance is 5 ps. The reset inputs and ``scan_out`` are not carried by the model and are listed by the check as notes at every corner. The clock ports are not compared.

The abstract check found both LEFs true of their DEFs: outline 4,324.80 x 1,092.42 um, 640 pins (638 signal, 2 supply) with 980 shapes, 171 shapes each of ``VDD`` and ``VSS`` on TopMetal1 alone, obstructions over the whole outline on Metal1 to Metal5 and TopMetal1, and nothing on TopMetal2.

Release bars
------------

``signoff run --release`` was then run alone on both configurations, side by side at 6 threads each, in the working checkout on the working build of the same files, whose netlist, DEF, GDS (dates blanked), SPEF and views have the same checksums::

    SIGNOFF PASS slice_conceal: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS slice_conceal_eco: 32 passed; not applicable: levels, faults

Neither reported anything open. The release bars leave the extra rules out for a block of over 10,000 cells, which both noted, so the drc check there ran the main rules alone (13 min). They took 15 and 16 minutes.

CI
--

``.ci/run`` was run on a clean clone of commit 9e539be (which differs from 7f3c700 only in the README and these records) with an empty ``HOME`` and an empty build folder, on a newly provided machine with nothing in its build cache. It passed in 10 min 55 s: the model's tests, the bench with coverage and mutants through the sign-off command, ``ci-mutants`` (4 passed), ``ci-flow`` (12 passed: flow through placement, equivalence, early sign-off, layout and outline checks with their failing inputs) and ``ci-layout`` (16 passed: the base layout to GDS with scan shift, reset from unknown, routed-layout and port-distance checks, the frozen checksums, the views, and the timing model, abstract and memory-cone checks with the targets that must fail). CI runs neither the ECO revision nor a whole sign-off; those are in ``make signoff`` above.

Rebuild on the new machine
--------------------------

On the same new machine, ``make signoff`` was then run in the working checkout of commit fdcf326 with an empty build cache, which holds the design and flow files of 7f3c700 and a copy of the locked limits beside it. It took 69 min 0 s and gave, with the lock check applicable this time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  drc          3 of 3 items passed, 3852 s
    SIGNOFF PASS slice_conceal: 31 passed; not applicable: frozen, levels, faults
    PASS  drc          3 of 3 items passed, 3872 s
    SIGNOFF PASS slice_conceal_eco: 32 passed; not applicable: levels, faults

The figures were those of the release run (setup +0.7252 ns at both revisions, hold +0.059036 ns base and +0.039035 ns ECO). Every own check passed on both revisions. ``make freeze-check`` matched the frozen netlist and DEF, and the GDS (dates blanked), netlists, SPEF and committed views matched ``runs/handoff.sha256``.
