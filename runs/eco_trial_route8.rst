ECO trial on route-8
====================

The ECO revision holds the block to the final limits: 60 ps of hold uncertainty and 1.0 ns of maximum transition on core nets, with function, clock tree, macros and pins frozen and at most 3% of the base's instances added or resized. The real base will be route-9 or later. We tried the whole ECO on route-8, the signed-off base layout, so that the stage, its sign-off configuration and its checks are proved before that base arrives.

The ECO was built with ``make eco LAYOUT_THREADS=4`` on route-8's final database, and signed off with ``signoff run -j 4 signoff/slice_conceal_eco.toml --out build/signoff/eco --record``. The own checks of the ECO revision ran after it on the same layout (``make outline-eco check-route-eco scan-check-eco reset-x-check-eco eco-changes``).

How the ECO works
-----------------

The stage reads the base's final database in the layout tool with the ECO's constraints (``REVISION=eco``) at the slow, typical and fast corners. The routed base is extracted with the flow's rules, and the capacitance is scaled by 1.12 at slow and 0.88 at fast, as the sign-off's extraction scales it. Then, in one session:

- transition over the limit is repaired by sizing and buffering, aiming 10% under 1.0 ns;
- hold is repaired at all three corners, to 20 ps of slack beyond the 60 ps of uncertainty, with no pin swaps, rebuilt logic or cell moves;
- only the added and resized cells and their neighbours are legalized, with every other cell LOCKED;
- the changed nets lose their wires and are routed again by the incremental global route and the detailed router;
- the base's filler goes back wherever its sites are still free, and new filler fills the rest;
- the result is extracted again and must meet setup, hold and the transition limit at every corner, or the stage fails.

Each step writes a database and a report into ``build/eco``. The flow's final report and GDS steps then finish the ECO in the flow variant ``eco``. The session took about 15 s and the whole stage 30 to 40 s.

Forecast and result
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Forecast (route-8's final report)
     - ECO on route-8
   * - Nets over 1.0 ns
     - 4
     - 13 at slow with the sign-off's capacitance, 43 over the repair's aim of 0.9 ns
   * - Endpoints under 60 ps of hold slack
     - 3
     - none below 0 at 60 ps; 2 below the 20 ps margin, both SRAM ``A_DIN`` at fast
   * - Instances changed
     - 7 (0.01%)
     - 42 added and 4 resized, 0.074% of the base's 62,553 standard cells

The forecast reads the nominal extraction, while the ECO times the slow corner with 12% more capacitance and repairs every net from 0.9 ns up. Most nets over the limit are the ``store.bank_data`` outputs of the SRAM read registers (``sg13g2_sdfrbpq_1``), which drive the scan chain and the read logic. The forecast's three hold endpoints are its slack under 60 ps at 40 ps of uncertainty, which is slack under 40 ps at 60 ps. With the corner's capacitance the ECO found two of them under its own margin.

.. list-table:: Cells changed, by class (``make eco-changes``)
   :header-rows: 1

   * - Change
     - Class
     - Cells
     - Share of the base's instances
   * - added
     - buffer (41 for transition, 1 for hold)
     - 42
     - 0.067%
   * - resized
     - buffer (one of them a hold buffer made a delay cell)
     - 2
     - 0.003%
   * - resized
     - inverter
     - 1
     - 0.002%
   * - resized
     - logic (``_082983_``, ``sg13g2_nor2_1`` to ``_2``)
     - 1
     - 0.002%

No cell was removed. Legalization moved no cell: the layout tool placed the new buffers on free sites itself. Two cells that the transition repair resized moved with it, by 0.96 um and 0.48 um. The ECO routed 93 nets again, none of them a clock net, and the detailed router ended with no violation. The sign-off counts 103 nets rerouted: the 42 new nets, 51 old nets that the ECO changed and 10 data nets whose wires the router moved to make way.

Timing before and after
-----------------------

Both columns of each pair come from the ECO session itself, with the same extraction and the ECO's constraints, so they show what the ECO changed. Slack is in ns and the total negative slack was 0 before and after at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - WNS before
     - WNS after
     - TNS
     - Hold before
     - Hold after
   * - slow
     - +0.696
     - +0.696
     - 0
     - +0.094
     - +0.153
   * - typical
     - +2.041
     - +2.041
     - 0
     - +0.037
     - +0.085
   * - fast
     - +2.607
     - +2.607
     - 0
     - +0.007
     - +0.022

The sign-off reads the same trend. Route-8's own sign-off, at 40 ps, gave fast hold +0.035 ns, which would be +0.015 ns at 60 ps. The ECO's sign-off gives:

.. list-table:: Sign-off of the ECO on route-8 (ns), mode func
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow 1.08 V 125 C
     - +0.708
     - +0.158
   * - typical 1.20 V 25 C
     - +2.081
     - +0.090
   * - fast 1.32 V -40 C
     - +2.625
     - +0.032

Shift mode is within 0.1 ps of these for hold, and its setup slack is +1.392, +4.102 and +5.609 ns. The worst slew at slow is 0.912 ns (``_075035_/A1``).

Where the hold fixes went
-------------------------

Both ends below the margin were bank and map input registers into their SRAM's data pins, as in the base's sign-off. Each was mended on its own path, and the setup slack of both ends stays over 7 ns.

.. list-table::
   :header-rows: 1

   * - End (fast corner)
     - Start
     - Hold before
     - Fix
     - Hold after
     - Setup at slow, before and after
   * - ``map.u_map1.u_macro/A_DIN[24]``
     - ``map.buffer_data[24]``
     - +0.007
     - ``hold23152`` resized from ``sg13g2_buf_4`` to ``sg13g2_dlygate4sd2_1``
     - +0.067
     - +7.575, +7.363
   * - ``store.u_bank7.u_macro/A_DIN[45]``
     - ``store.port_entry[7][13]``
     - +0.011
     - ``hold23618`` (``sg13g2_buf_1``) added
     - +0.084
     - +7.478, +7.308

Sign-off
--------

The second whole run passed. It took 24 min 33 s at ``-j 4`` and wrote the ECO's figures into ``runs/signoff.csv`` under ``slice_conceal_eco``.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        11 of 11 items passed
            pass eco_changed_pct: 0.073538 (at most 3)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice_conceal_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``equiv`` proves the ECO's netlist against route-8's final netlist, scan chains included, and ``frozen`` found no change to ports, logic, clock tree, pins, pin order or outline. The sign-off counted 42 cells added, 4 resized and 2 moved, as ``make eco-changes`` did.

What failed and what was not run
--------------------------------

- The first whole run, with a transition aim of 5% under the limit, failed only on ``record``, since ``runs/signoff.csv`` had no row for ``slice_conceal_eco``. Its worst slew was 0.959 ns at ``rebuffer10783/A``, where the ECO had read 0.947 ns. We raised the aim to 10%, which added 20 buffers, and the second run recorded the figures.
- ``lock`` was not applicable in this checkout, where the sign-off found no locked files to compare. In a checkout where it applies, ``lock`` passed on the ECO's configuration with the note that the ECO's limits are its own: ``signoff/slice_conceal_eco.limits.toml`` is not among the locked files.
- The base's stamps in this build predate the last change of ``constraints/block.sdc`` and were made with ``LAYOUT_THREADS=8``, so ``make final`` here would start again from synthesis. The ECO never starts the base's stages and was not affected. ``make views`` and ``make check-route`` on the base were run with ``-o build/layout/final/slice_conceal.gds``.
- ``make signoff`` as a whole (both revisions) was not run. The base's sign-off was not run again, and ``make test`` was not run.
- The ECO's own extraction read fast hold 10 ps below the sign-off's (+0.022 against +0.032) and the worst slew about 1% under it.

Notes for the integration note and the specification
-----------------------------------------------------

- The ECO revision is built by ``make eco`` and its views by ``make views-eco`` (``build/views_eco``), in the same set as the base's, now with an SDC of each mode (``slice_conceal_func.sdc``, ``slice_conceal_shift.sdc``).
- The ECO's SDC carries 60 ps of hold uncertainty and a 1.0 ns transition limit. Its Liberty tables end at 1.0 ns of input transition.
- On route-8 the ECO added 42 buffers and resized 4 cells (0.074% of instances). Pins, clock tree and macros are unchanged, so the block's LEF abstract is equal to the base's.
- Signed-off figures on route-8 with the ECO: setup +0.708 ns at slow, hold +0.158, +0.090 and +0.032 ns at slow, typical and fast, worst slew 0.912 ns.
- The specification's ECO section can state the ECO's own repair margins: 10% under the transition limit and 20 ps of hold slack beyond the 60 ps uncertainty, both measured with the sign-off's corner capacitance.
- The ECO forecast counts slack under 60 ps at the base's 40 ps, which over-counts by the 20 ps of extra uncertainty, and reads nominal parasitics, which under-counts slow nets (4 forecast, 13 at the slow corner on route-8).
