Functional ECO proofs
=====================

The functional ECO holds each SRAM's A_MEN low while ``test_mode`` is high. The sign-off's logic comparison holds ``test_mode`` low, so it can't see this change, and we prove the functional ECO's final netlist three ways with the project's own equivalence check.

The proofs were first made on a stand-in, before the functional ECO's layout had written its netlist, and then on the netlist of layout run feco-route11 (``make feco``, final netlist sha256 69730f1e...). On feco-route11, at 4 threads, ``make feco-proofs`` took 39.7 s and passed all three, and ``make feco-proofs-test`` took 41.7 s, with each proof failing at the A_MEN pins of its bad input alone::

    feco-proof-rtl: equivalent, 3273 compare points (322 outputs, 2888 macro pins, 63 register inputs of the golden, 45428 of the candidate), 9211 and 9094 registers, scan_en=0 held, wall time 35.6 s
    feco-proof-eco: equivalent, 48647 compare points (331 outputs, 2888 macro pins, 45428 register inputs of the golden, 45428 of the candidate), 9094 and 9094 registers, test_mode=0 held, wall time 1.0 s
    feco-proof-test-mode: equivalent, 48647 compare points (331 outputs, 2888 macro pins, 45428 register inputs of the golden, 45428 of the candidate), 9094 and 9094 registers, test_mode=1 held, wall time 1.2 s

The rest of this record gives the runs on the stand-in, which came out the same. It is a copy of the ECO revision's final netlist with one ``sg13g2_nor2b_1`` for each macro (B_N on the macro's old enable net, A on ``test_mode`` through one of two new ``sg13g2_buf_2``, Y on A_MEN alone), written by a development script that is not part of the project.

Proofs
------

.. list-table:: ``make feco-proofs`` on the stand-in, 4 threads (47 s in all)
   :header-rows: 1

   * - Target
     - Reference
     - Held
     - Registers
     - Compare points
     - Time
     - Result
   * - ``feco-proof-rtl``
     - the functional ECO's RTL, without ``scan_out``
     - ``scan_en`` = 0
     - free, 9,211 in the RTL and 9,094 in the netlist
     - 3,273 (322 outputs, 2,888 macro pins, 63 register inputs)
     - 34 to 43 s
     - equal, exit 0
   * - ``feco-proof-eco``
     - the ECO revision's final netlist
     - ``test_mode`` = 0
     - paired by name, 9,094
     - 48,647 (331 outputs, 2,888 macro pins, 45,428 register inputs)
     - 1.1 s
     - equal, exit 0
   * - ``feco-proof-test-mode``
     - the ECO revision's final netlist with all 12 A_MEN pins tied to 0
     - ``test_mode`` = 1
     - paired by name, 9,094
     - 48,647, as above
     - 1.1 s
     - equal, exit 0

The RTL proof is made as the placed netlist's proof against the released RTL, with ``test_mode`` free. It leaves out the synthesis hints, because they describe the released RTL and made the proof more than twice as slow.

The netlist proofs leave ``scan_en`` free. The check did not need it held, since both netlists have the same registers and chains, so these two proofs also cover scan shift. Their registers are paired, so each compare point is compared as a function of the registers, macro outputs and inputs. Together the two proofs therefore fix every compare point for both values of ``test_mode``: A_MEN is the old enable while ``test_mode`` is low and 0 while it is high, and every other point is as in the ECO revision.

A proof passes only on the check's exit status 0 with its verdict of equality. The judge also requires the check's report to hold exactly the target's constant, to compare all 12 macros at their pins and to leave no compare point open, one-sided or skipped. We saw each of these fail:

- with a budget of 5 s the RTL proof ended undecided, with 6,952 points open,
- a netlist cut short was refused,
- a run that exited 0 without a verdict failed,
- a netlist that does not exist stops make before the proof.

Bad inputs
----------

.. list-table:: ``make feco-proofs-test`` on the stand-in (43 s in all)
   :header-rows: 1

   * - Proof
     - Bad input
     - Difference found
   * - ``feco-proof-rtl``
     - the ECO revision's final netlist
     - ``store.u_bank0.u_macro.A_MEN`` (the check stops at the first difference), 34 s
   * - ``feco-proof-eco``
     - the stand-in with bank 3's A_MEN gate on bank 4's enable
     - ``store.u_bank3.u_macro.A_MEN`` alone, 2.1 s
   * - ``feco-proof-test-mode``
     - the ECO revision's final netlist
     - all 12 A_MEN pins and nothing else, 1.8 s

Each test passes only where the proof fails with the check's verdict of a difference and every point that it names is an A_MEN pin (the one moved pin, or all 12, where the bad input fixes them).

Weak or unproved
----------------

- All results are from the stand-in. The proofs don't depend on the names of the new gates and nets, but the bad input of ``feco-proof-eco`` needs each A_MEN to be driven by one ``sg13g2_nor2b_1``, and fails to write otherwise.
- The RTL proof leaves registers free and the RTL's power-up open, and glitches on clocks and resets are not looked for, as in the placed netlist's proof. Scan is held off there, so the chains are compared only netlist to netlist.
- In the netlist proofs the check's guard on clocks is best effort, and clock-domain crossings are not signed off. Their reference is the ECO revision's netlist, which rests on its own sign-off.
- A glitch on A_MEN while ``test_mode`` changes is not looked for, and the timing of the new path from ``test_mode`` to A_MEN is left to the sign-off.
- The wrappers' assertions on ``test_mode`` are passed over by the reference, so they are checked only in bench runs.
- The proofs are not in ``make test``, since the functional ECO's netlist is not built there.
