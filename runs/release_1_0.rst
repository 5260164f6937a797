Release 1.0: both revisions rebuilt from a clean checkout
========================================================

Release 1.0 was checked by ``make signoff`` on a fresh clone of the release candidate (commit 4ee2ea3) with an empty build folder: synthesis, the base layout to GDS, the base's whole sign-off and own checks, the ECO stage on that base, and the ECO's whole sign-off and own checks. Nothing was taken from an earlier build. The later commits of the release change only records and documents.

Rebuild
-------

The rebuilt base netlist and DEF have the checksums recorded at netlist freeze::

    b2c9a9084c2f58206d5e37ce50de4b1bab5a7dfe6536e64207c02fb180658979  build/layout/final/slice_conceal.v
    399e170919f859d3f736d14c0da45834b5714dbb9595713b735fdc0c0776c31f  build/layout/final/slice_conceal.def

Sign-off
--------

Base revision (``signoff run signoff/slice_conceal.toml -j 8 --out build/signoff/full``)::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.7252 hold_slack_ns=0.059036 ...
    SIGNOFF PASS slice_conceal: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held its 19 figures within 2% of ``runs/signoff.csv``, so the rebuilt base agrees with the README. Its own checks passed: outline, routed layout (with the ECO forecast), scan shift, reset from unknown, port distances and current density.

ECO revision (``signoff run signoff/slice_conceal_eco.toml -j 8 --out build/signoff/eco``, after ``make eco``)::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.7252 hold_slack_ns=0.039035 ...
    SIGNOFF PASS slice_conceal_eco: 31 passed; not applicable: rebuilt, levels, faults

Its own checks passed too: outline, routed layout, scan shift, reset from unknown, ECO changes (11 added, 1 resized, 0.019%), port distances and current density. The whole ``make signoff`` took 35 min 44 s at 8 threads.

Both sign-offs' equivalence of RTL and netlist (``rtl``) passed with a note that 65 of 30,428 compare points rest on 20,000 random cycles rather than a proof, as in every earlier run. The extra design rules and the density rules were not run.

Release bars
------------

``signoff run --release`` was run on both configurations on the working build of the same files (route-11 and eco-route11)::

    SIGNOFF PASS slice_conceal: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS slice_conceal_eco: 31 passed; not applicable: rebuilt, levels, faults

Neither reported anything open. Both noted that the kit's extra design rules were not run in a release of over 10,000 cells and that density was not checked.

CI
--

``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``, passed in 11 min 30 s (``make test``: model, bench, mutant proofs and runs, flow through placement with equivalence and early sign-off, the base layout to GDS with its own checks and the frozen checksums).
