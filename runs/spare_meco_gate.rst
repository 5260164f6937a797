Gate-level checks of the spare-cell and metal-only revisions
============================================================

The spare-cell revision ``slice_conceal_spare`` and the metal-only ECO ``slice_conceal_meco`` made on its layout get the memory BIST derivative's gate-level checks, run on their final netlists and databases by the targets of ``spare/checks.mk`` and ``meco/checks.mk``. Each target calls the derivative's recipe in a make of its own, with the final folder, the netlists and the work folders of its revision, so the derivative's own results stay where they were. The benches are held to the revision's marker in ``BIST_STATUS`` (0xB1 in the spare-cell revision, 0xB2 in the metal-only one).

Netlists
--------

The final folders were copied from the project's main build after their rebuild and read from the copies. Every figure below comes from these copies. The first pass of all targets ran on an earlier build of the same two layouts (spare-cell netlist ``652920d2...``, metal-only ``1b0fec25...``) and gave the same results and power figures.

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256 of ``slice_conceal.v``
   * - spare-cell final
     - ``b9a8fcf1bffd1d1da8f28bde0d0fcb8b07805edf58006b13a9931a2aedc4de50``
   * - metal-only final
     - ``8b9df3d4d08703a6345c5c8a2fb16c95b6d606fdbaa7c541c6ca7944590cfe14``
   * - BIST derivative final (bist-route7)
     - ``fc1debe820a8633e583393cae0700b4294dbc7bb94a49fe07198a3387713ac0b``
   * - spare-cell synthesis
     - ``344d53ebb4f1e8c5e36aa1864aefe8cadbe02af6da355d263077a4d6f4464ec4``

The metal-only revision's reset from X also reads the synthesis of its own RTL (``make meco-synth``), since its layout was made by a metal change and not from that RTL.

Results
-------

Every run used 3 threads. Times are wall-clock for the whole target.

.. list-table::
   :header-rows: 1

   * - Target
     - Spare-cell
     - Metal-only
   * - ``*-gate-test``: self-test at gate level, DONE cycles, power at typical
     - pass, 12,288 cycles, 102.64 mW, 122 s
     - pass, 12,288 cycles, 102.65 mW, 88 s
   * - ``*-gate-test-test``: INVERT of macro 3, activity without ``A_BIST_EN``
     - fails as it must, 108 s
     - fails as it must, and the spare-cell netlist read with the marker 0xB2 fails on it, 101 s
   * - ``*-reset-check-final``: locked bench (36 runs) and the self-test reset bench
     - pass, 238 s
     - pass, 247 s
   * - ``*-reset-check-final-test``: closed gate, open reset, first-fail flag reset by ``rst_cfg_n``
     - fails as it must, 213 s
     - fails as it must, 291 s
   * - ``scan-check-*``: 10,303 flops in 9 chains (8 of 1,268 to 1,276 on ``clk``, 137 on ``clk_cfg``)
     - pass, 5 s
     - pass, 8 s
   * - ``scan-check-*-test``: cut chain, skipped flop
     - fails as it must, 12 s
     - fails as it must, 16 s
   * - ``reset-x-check-*``: synthesized and final netlist from X
     - pass, 3 s
     - pass, 7 s
   * - ``reset-x-check-*-test``: ``fs_arvalid`` without reset
     - fails as it must, 6 s
     - fails as it must, 10 s
   * - ``memory-off-check-*``: every enable low in 4,800 shift and 9 capture cycles
     - pass, 37 s
     - pass, 35 s
   * - ``memory-off-check-*-test``: bank 7's ``A_BIST_EN`` on ``scan_in[0]``
     - fails as it must, 40 s
     - fails as it must, 48 s
   * - ``spare-self-test-power``, ``-test``
     - pass, 103.02 mW, 72 s; the run from X refused, 72 s
     -
   * - ``meco-clear-gate``, ``-test``
     -
     - the three ``+clear=`` runs pass, 4 to 5 s each, 18 s; each fails on the spare-cell netlist, 18 s

On the BIST derivative's netlist, ``make bist-gate-test`` still gives 12,288 cycles and 102.15 mW with the changed fault bench (103 s), ``bist-reset-check-final`` passes with the extended reset bench (250 s), and ``bist-cfg-reset-test`` fails on the first-fail flag reset by ``rst_cfg_n`` (7 s). ``bist-reset-check-final-test`` failed as it must in the first pass (249 s); the derivative's netlist and the benches were the same in both passes.

rst_cfg_n in a test
-------------------

Until now ``rst_cfg_n`` alone in the middle of a self-test was run only in the RTL bench. The gate-level reset bench now runs a first test on all twelve macros with ``INVERT`` set for macros 0 and 11, and asserts ``rst_cfg_n`` alone 3,001 cycles after the start's acknowledge for four ``clk_cfg`` edges. While it is asserted every ``A_BIST_EN`` must stay high and ``cfg_ack`` low. A read of ``BIST_STATUS`` is requested in the same step as the release, so it is the first access after the reset. The test must then end within its run time with its record. The same bench then reads ``BIST_STATUS`` in the first access after the ``rst_n`` that ends the hold, and after ``rst_n`` in the middle of a second test, as before.

The three final netlists gave the same lines, here the metal-only one's::

    rst_cfg_n in the test: BIST_STATUS in the first access after the reset: b2008019, acknowledged 10 clk_cfg edges after the release
    rst_cfg_n in the test: DONE rose between 12259 and 12323 cycles after the start's acknowledge, BIST_STATUS b200801a, 1275 samples with the test running, 0 checks failed so far
    rst_n after the test: BIST_STATUS in the first access after the reset: b2000000, acknowledged 7 clk_cfg edges after the release
    rst_n in the test: BIST_STATUS in the first access after the reset: b2000000, acknowledged 8 clk_cfg edges after the release

The failing case is a copy of each netlist whose self-test first-fail flag (``memory_test.first_valid``) takes its reset from the ``rst_cfg_n`` pin. The record is lost in the reset and taken again from the next failing read::

    BENCH FAIL cycle 3185: BIST_FIRST_FAIL after rst_cfg_n in the test reads 8003011e, expected 80010000

Self-test power from a known state
----------------------------------

The gate-level self-test starts from X, and the registers that no reset reaches stay unknown through the test. The power session counts them as idle, and on bist-route7 the nets were unknown for 48.4% of the test window on average. ``make spare-self-test-power`` runs the same clean test on the spare-cell netlist after 1,400 ``clk_cfg`` cycles of scan shift with seeded random data and both resets. The resets are asserted while ``test_mode`` and ``scan_en`` are still high. In a first try they came after both had fallen, and that functional edge loaded the macros' unknown read words into the extrapolator's 216 neighbour registers, which then stayed unknown for the whole test (696 nets, 1.01%).

.. list-table::
   :header-rows: 1

   * - Start of the run
     - Sequential mW
     - Combinational mW
     - Clock mW
     - Macros mW
     - Total mW
     - Window unknown (mean)
     - Nets unknown throughout
   * - from X (``spare-gate-test``)
     - 10.285
     - 6.716
     - 8.306
     - 77.331
     - 102.640
     - 48.25%
     - 32,426 (47.04%)
   * - scan flush and resets (``spare-self-test-power``)
     - 10.284
     - 7.099
     - 8.306
     - 77.331
     - 103.020
     - 0.35%
     - 0

The figures are at the typical corner in ``func`` mode, over the 102.4 us from the start's acknowledge to DONE. The known state adds 0.38 mW, all of it in the combinational logic, so the estimate from X was 0.4% low. What stays unknown is the macros' read words until their first read in element 1. The judge (``scripts/unknown_share.py``) fails above a mean of 1.0%, and ``spare-self-test-power-test`` sees it refuse the run from X.

Findings
--------

- Both final netlists give the output net of each of the 215 spare tie cells the cell's own name (``sg13g2_tielo spare_c06_tie_low_4 (.L_LO(spare_c06_tie_low_4))``). Verilator refuses them ("Instance has the same name as variable"), so the locked reset bench, which runs in Verilator, reads a copy with only those nets renamed (``scripts/alias_nets.py``, 215 nets, 1,609 lines). The simulator runs the netlists as written but ends each log with a warning line after the bench's verdict, which the bench targets pass over (tools notes). A gate-level simulation of these netlists in Verilator meets the same refusal. The layout flows were not changed for this.
- The metal-only bench checked ``scan_out`` low in every cycle out of reset, also while its ``+bist=test_mode`` part holds ``test_mode`` high. At RTL ``scan_out`` is tied low, but in the netlist the chains reach it, and the ``+clear=traffic`` run failed 246 cycles on that check alone. The check now holds only while ``test_mode`` is low. The RTL runs are unchanged (``+clear=traffic`` and ``+test=workload`` pass). The BIST derivative's main bench has the same check and runs at RTL only.
- ``meco-clear-gate-test`` fails each run on the spare-cell netlist on the marker as well. Each log must also hold a failing check of ``VECTOR_LATENCY_MAX``, for example ``VECTOR_LATENCY_MAX is 12 in the first read after a clear with no traffic``.

Not run
-------

- Shift power of the two revisions (``shift-power-bist`` on their netlists) and the main benches' other runs at gate level.
- The spare-cell and metal-only revisions' whole sign-offs. These checks read the final netlists and databases only.
