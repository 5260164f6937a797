Sign-off of route-4
===================

route-4 is the frozen RTL (commit cabf3a2) with 8 lanes, laid out by ``make final`` from the files of commit 2a31f25 on the outline of the specification (core 4,305.60 x 1,077.30 um). The whole sign-off run, ``signoff run -j 8 signoff/slice_conceal.toml --record``, covers both modes (``func`` and ``shift``) at the slow, typical and fast corners. It took 12 min 40 s on 8 cores with the kit's extra rule set left out.

First run: parasitics
---------------------

The first whole run on route-4 failed on three checks::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 23 of 63293 loaded nets have no or partial parasitics (unrouted or open?): net12029, net12386, ...
    ERROR power        run: the parasitics do not fit the layout (instance scan_out\[2\]_scan_gate:B not found)
    ERROR ir           run: the parasitics do not fit the layout (instance scan_out\[2\]_scan_gate:B not found)

Every net named was one of the nine AND gates that hold ``scan_out`` low in functional mode. The stitching script had named them after their port, brackets included, without the escape that every other instance name has in the layout, so the extracted parasitics named an instance that the layout did not have. The gates are now named ``scan_out_gate_0`` to ``scan_out_gate_8``. Nothing else in the layout changed, and the 26 checks that passed in the first run passed again.

Second run: SIGNOFF PASS
------------------------

::

    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS slice_conceal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in this run because the run wrote ``runs/signoff.csv``. The kit's extra design rules were not run (``decks.extra_rules = false``), as at a release of a block over 10,000 cells, and the density rules were not checked.

.. list-table:: Timing (ns), worst slack of each kind
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst setup path
   * - func, slow 1.08 V 125 C
     - +0.659
     - +0.138
     - ``tracker.open_slot`` to ``tracker.declaration_time[31]``
   * - func, typical 1.20 V 25 C
     - +2.023
     - +0.083
     - ``rel_start_tag[0]`` to ``release_control.display_start_tag[0]``
   * - func, fast 1.32 V -40 C
     - +2.597
     - +0.041
     - ``rel_start_tag[0]`` to ``release_control.display_start_tag[0]``
   * - shift, slow
     - +1.338
     - +0.138
     - ``rst_n`` to a register's reset pin
   * - shift, typical
     - +4.072
     - +0.083
     -
   * - shift, fast
     - +5.585
     - +0.041
     -

No endpoint fails, so the total negative slack is 0 in every mode and corner. The worst hold path at the fast corner is a bank's input register to its SRAM's ``A_DIN``.

.. list-table:: Other figures
   :header-rows: 1

   * - Item
     - Result
   * - Utilization (cells and macros over the core)
     - 52.9% (1,053,326 um2 of cells, 1,398,773 um2 of macros)
   * - Placed cells, without fill
     - 62,494
   * - Clock ``clk`` at slow: mean arrival, skew, port-register skew
     - 1.482 ns, 0.202 ns, 0.094 ns
   * - Clock slew at typical
     - 55.7 ps (at most 150)
   * - Power, workload run at typical
     - 55.49 mW (clock 15.63 mW, leakage 0.016 mW)
   * - Static IR drop, VDD and VSS
     - 0.047% and 0.039% (at most 3%), fed at the 171 TopMetal1 strap pins of each rail
   * - DRC, LVS, routing
     - 0 markers of 590 rules; 0 opens, shorts and port faults; 0 router violations
   * - Mutants
     - 27 of 30 and 18 of 20 caught
   * - Coverage
     - 99.3% of lines, 98.3% of branches

The IR figure assumes every TopMetal1 strap pin is fed at the nominal supply. The chip's own grid above the block adds its drop, which this figure does not contain.
