Functional ECO simulation and shift power
=========================================

In test mode every SRAM of the released revisions takes ``A_MEN`` from functional registers in the scan chains, so the macros read and write at random on shift and capture cycles. The functional ECO drives ``A_MEN`` from ``enable & ~test_mode``. We wrote the checks of that revision in ``eco/simulation.mk`` and ran them on the ECO's RTL, first on a stand-in netlist (``make feco-stand-in``) while the functional ECO's layout did not exist, and then on the final netlist and database of layout run feco-route11 (``make feco``). The stand-in is the ECO revision's final netlist with an ``sg13g2_nor2b_1`` put in front of each macro's ``A_MEN`` by script, with ``test_mode`` taken from the port.

RTL
---

The test-mode bench passed all three runs of ``make feco-bench-test-mode`` in the simulator and in Verilator, with the same release tokens in both. In test mode the random entries with the head picture's tag were taken 32, 55 and 16 times, so the store was writing while ``test_mode`` was high. On the copy whose store drives ``A_MEN`` from its enable (``make feco-bench-test-mode-test``) both simulators failed the run on the wrapper's assertion in ``store.u_bank0``, first at 6,046 ns. Verilator reported::

    [6046000] %Error: sram_512x64.sv:43: Assertion failed in memory_test_mode_tb.dut.store.u_bank0: 'assert' failed.

Seeds 2 and 3, each with 8 windows, failed there too, with 77 and 38 failed assertions in the simulator. The released testbench (``make feco-bench-functional``) passed all 12 runs on the ECO's RTL and on ``rtl/``, and the workload printed the same figures on both: ``conceal_cycles_per_mb`` 56.86, ``vector_latency_cycles`` 12.00 and ``map_cycles_per_mb`` 4.00. The other runs print no figure.

The bench also passed at gate level in the simulator on the stand-in and on the ECO's netlist, from X (seed 1 on the stand-in, seed 2 on the ECO's) and with ``slice_conceal`` started in two states, random or all ones (seeds 1 to 3). Those runs took under a second from X and 23 to 33 s from a two-state start, which the simulator runs at plain pace.

Netlists
--------

.. list-table:: Test mode on the final netlists (``memory_off_tb``, 4 windows of 1,200 shifts)
   :header-rows: 1

   * - Netlist
     - Shift cycles
     - Capture cycles
     - Shift cycles with a macro enabled
     - Capture cycles with a macro enabled
     - Result
   * - ECO revision (``memory-off-check-test``)
     - 4,800
     - 9
     - 4,796
     - 9
     - failed as expected
   * - stand-in (``memory-off-check-feco``)
     - 4,800
     - 9
     - 0
     - 0
     - passed
   * - feco-route11 (``memory-off-check-feco``)
     - 4,800
     - 9
     - 0
     - 0
     - passed

On the ECO's netlist each macro was enabled in 1,790 to 2,906 shift cycles. Up to 1,326 of a macro's cycles read ``A_MEN`` unknown, most of them before the chains were full, and these count as enabled. ``scan-check-feco`` found the same nine chains as the base (8 x 1,117 and 137 flops, 9,073 flops in 1,244 shifts) and ``reset-x-check-feco`` passed, on the stand-in and on feco-route11.

Shift power
-----------

``make shift-power`` reads each run's activity from the first capture cycle on (144.34 us) at the typical corner with ``constraints/shift.sdc``. The first feco row was the stand-in's activity read on the ECO revision's database and served only to develop the check. The feco-route11 row is that revision's own run read on its own database and parasitics (``make shift-power``, 44 s with both simulations).

.. list-table:: Shift power, 25 MHz on both clocks, typical corner
   :header-rows: 1

   * - Revision
     - Total (mW)
     - Macros (mW)
     - Macros' share
     - One 512 x 64 macro (mW)
     - One 256 x 32 macro (mW)
   * - ECO
     - 30.165
     - 5.654
     - 18.7%
     - 0.593 to 0.664
     - 0.124 to 0.130
   * - feco (stand-in on the ECO database)
     - 26.604
     - 2.223
     - 8.4%
     - 0.247 to 0.268
     - 0.037
   * - feco-route11
     - 26.608
     - 2.223
     - 8.4%
     - 0.247 to 0.268
     - 0.037

Every one of the 3,528 macro pins took its activity from the run in both revisions, and only the three antenna diodes went without. On the ECO revision ``A_MEN`` of ``map.u_map0`` was high for 35.6% of the time. What remains of the macros' power in the feco row comes with ``A_MEN`` low. The Liberty gives each toggle of ``A_DIN`` and ``A_BM`` 0.10 to 0.23 pJ whatever ``A_MEN`` is, and their 128 pins toggle at about 12 MHz in shift, which comes to about 0.25 mW a 512 x 64 macro. This was estimated by hand and not split out by the tool.

Limits
------

- The stand-in rows are kept for the record only. They took ``test_mode`` straight from the port, without the routed revision's buffer tree.
- The simulator writes activity for nets only, so ``scripts/saif_pins.py`` puts each net's activity on the pins of its cells. The time that a net was unknown is shared out as its known time was (5.85% of the time on average in the feco run, 3.64% in the ECO run).
- In the feco run the macros are never read, so 783 nets (the 640 read-data outputs and their buffers) stay unknown throughout. They are written as held, without toggles, and the check fails if any macro input is among them.
- The gate-level runs of the test-mode bench in Verilator, from Liberty cells, are left to the sign-off, whose gatesim check passed on feco-route11 (24 items, working run with every check but drc).

Run times: ``feco-bench-test-mode`` 9 s, its ``-test`` target 10 s, ``feco-bench-functional`` 11 s (24 runs), each memory-off run 14 s, ``shift-power`` 41 s with both memory-off runs, ``shift-power-test`` 21 s.
