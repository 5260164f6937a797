ECO revision on the frozen base (eco-route11)
=============================================

The ECO revision holds the frozen base route-11 to the final limits: 60 ps of hold uncertainty and 1.0 ns of maximum transition on core nets. It was built with ``make eco`` (8 threads, 30 s) on route-11's final database and signed off with ``signoff run -j 6 signoff/slice_conceal_eco.toml --record --out build/signoff/eco``. The stage and its margins are described in the specification's ECO section, and its first trial on route-8 in ``runs/eco_trial_route8.rst``.

Hold paths before the repair
----------------------------

With the ECO's constraints and the sign-off's corner capacitance, the frozen base had no endpoint under the ECO's aim of 20 ps above the 60 ps uncertainty. The nearest were the SRAM inputs, as expected: at the fast corner the ECO read +0.027 ns, and the sign-off of the base, at 40 ps, gave these ends the least hold slack::

    +0.059  store.port_entry[4][17] -> store.u_bank4.u_macro/A_DIN[17]
    +0.077  map.buffer_data[0]      -> map.u_map2.u_macro
    +0.080  map.buffer_data[10]     -> map.u_map3.u_macro

They lie 20 ps lower at 60 ps. The first is the bank input that missed hold in route-9, where the flow's margin is now 0.14 ns. In route-10 the same path had 7.48 ns of setup slack at the slow corner (the ECO on route-10 padded it with one buffer, which took 0.16 ns of that), so a hold buffer there costs no setup. On route-11 the hold repair added nothing.

Transition
----------

Three nets were over 1.0 ns at the slow corner with the sign-off's capacitance (1.12 times the nominal extraction): ``_018253_`` 1.061 ns, ``_027951_`` 1.082 ns and ``_039048_`` 1.073 ns. The repair, aiming at 0.9 ns, split their loads with 11 buffers and sized one inverter up. Legalization moved no cell, since the new buffers were placed on free sites, and the router rerouted 24 nets with no violation. 172,149 of the base's filler cells went back in place, 15 were left out and 14 new ones fill the rest.

.. list-table:: Changed cells (``make eco-changes``)
   :header-rows: 1

   * - Change
     - Cells
     - Share of the base's 62,123 standard cells
   * - added ``sg13g2_buf_1`` (``load_slew25668`` to ``load_slew25678``)
     - 11
     - 0.018%
   * - resized ``rebuffer12598``, ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 1
     - 0.002%
   * - removed
     - 0
     - 0
   * - moved
     - 0
     - 0

The instances counted are the base's standard cells, filler and macros left out (the kit has no tap cells). The sign-off's goal ``eco_changed_pct`` read 0.0193% (limit 3%).

Forecast against actual
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Forecast (``make eco-forecast`` on route-11)
     - ECO
   * - Nets over 1.0 ns
     - 0 (nominal extraction)
     - 3 at slow with the sign-off's capacitance
   * - Endpoints failing hold at 60 ps
     - 0 (worst SRAM input +0.048 ns at fast)
     - 0 (worst +0.027 ns in the ECO, +0.039 ns in sign-off)
   * - Instances changed
     - 0
     - 12 (0.019%): 11 buffers added, 1 inverter resized

The forecast reads the nominal extraction, so it misses nets that the slow corner's 12% of added capacitance takes over 1.0 ns. It was under the specification's 2% either way.

Timing before and after
-----------------------

Sign-off, both modes, slack in ns, TNS 0 everywhere. The base column is route-11 at the base limits, the ECO column eco-route11 at the ECO's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, base
     - Setup, ECO
     - Hold, base (40 ps)
     - Hold, ECO (60 ps)
   * - slow 1.08 V 125 C
     - +0.725
     - +0.725
     - +0.170
     - +0.150
   * - typical 1.20 V 25 C
     - +2.595
     - +2.595
     - +0.109
     - +0.089
   * - fast 1.32 V -40 C
     - +2.907
     - +2.907
     - +0.059
     - +0.039
   * - shift mode, worst
     - +1.914
     - +1.914
     - +0.059
     - +0.039

The worst transition in the ECO revision is 0.892 ns (``_055294_/A1``, slow corner, limit 1.0 ns). In the ECO session, with the same extraction before and after, setup was +0.702, +2.607 and +2.919 ns and hold +0.130, +0.069 and +0.027 ns at slow, typical and fast, both before and after the ECO.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 136 s
    PASS  frozen       6 of 6 items passed, 292 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.7252 hold_slack_ns=0.039035 ... eco_changed_pct=0.019317
    SIGNOFF PASS slice_conceal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proved the ECO netlist against the frozen base's final netlist, and ``frozen`` found ports, logic, clock tree, pins, pin order and outline unchanged. The ECO's own checks passed on the same layout: ``make outline-eco check-route-eco scan-check-eco reset-x-check-eco eco-changes port-distance-eco current-density-eco``. Static IR drop is 0.087%, as in the base, and the grid's worst current is 14.0% of the process specification's Metal1 rating.

Not checked
-----------

- The kit's extra design rules and the density rules, as in the base.
- The ECO's margins were set from one trial (route-8); on route-11 no hold end came near them.
