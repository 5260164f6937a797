Sign-off of route-8
===================

route-8 is the frozen RTL (commit cabf3a2) with the project's clock trunk, laid out by ``make final`` on the same placement as route-4. It is the design's signed-off layout. The whole sign-off run, ``signoff run -j 8 signoff/slice_conceal.toml --record``, covers both modes (``func`` and ``shift``) at the slow, typical and fast corners, and took 12 min 54 s on 8 cores. The project's own checks ran after it on the same layout (``make outline check-route scan-check reset-x-check``) and passed.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS slice_conceal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in this run because the run wrote ``runs/signoff.csv``. The kit's extra design rules were not run (``decks.extra_rules = false``), as at a release of a block over 10,000 cells, and the density rules were not checked.

.. list-table:: Timing (ns), worst slack of each kind
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow 1.08 V 125 C
     - +0.708
     - +0.120
   * - func, typical 1.20 V 25 C
     - +2.081
     - +0.066
   * - func, fast 1.32 V -40 C
     - +2.625
     - +0.035
   * - shift, slow
     - +1.392
     - +0.120
   * - shift, typical
     - +4.102
     - +0.066
   * - shift, fast
     - +5.609
     - +0.035

No endpoint fails, so the total negative slack is 0 in every mode and corner. The worst setup path at the slow corner is an SRAM read (``store.u_bank1`` ``A_DOUT[7]`` to ``store.bank_data[71]``), and the worst hold path at the fast corner is a bank's input register to its SRAM's ``A_DIN`` (``store.port_entry[7][13]`` to ``store.u_bank7`` ``A_DIN[45]``).

.. list-table:: Other figures
   :header-rows: 1

   * - Item
     - Result
   * - Outline
     - die 4,324.80 x 1,092.42 um, core 4,305.60 x 1,077.30 um
   * - Utilization (cells and macros over the core)
     - 52.9% (1,055,652 um2 of cells, 1,398,773 um2 of macros)
   * - Placed cells, without fill
     - 62,553
   * - Clock ``clk`` at slow: mean arrival, skew, port-register skew
     - 1.597 ns, 0.416 ns, 0.198 ns (at most 0.5)
   * - Clock slew at typical
     - 57.4 ps (at most 150)
   * - Hold buffers (``make check-route``)
     - 630 cells, 0.78% of cell area
   * - ECO forecast (flow's final report)
     - 4 nets over 1.0 ns, 3 endpoints under 60 ps of hold slack: 0.01% of instances
   * - Power, workload run at typical
     - 56.74 mW (clock 16.84 mW, leakage 0.017 mW)
   * - Static IR drop, VDD and VSS
     - 0.061% and 0.050% (at most 3%), fed at the 171 TopMetal1 strap pins of each rail
   * - DRC, LVS, routing
     - 0 markers; 0 opens, shorts and port faults; 0 router violations
   * - Mutants
     - 28 of 30 and 18 of 20 caught
   * - Coverage
     - 99.3% of lines, 98.3% of branches

The IR figure assumes every TopMetal1 strap pin is fed at the nominal supply. The chip's own grid above the block adds its drop, which this figure does not contain.
