Mutant proofs
=============

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and the testbench catches 28 and 18 of them. Its own proof gives up on the remaining four after about a minute, so they stay survivors there. We settled each of them on a copy of the RTL, with the mutant applied by a patch in ``tests/mutants``. Three are equal to the original at their unit's ports and are now proved so, one without any assumption and two under rules of their inputs. The fourth is not equal, and the difference lies in a timing that the documents leave free.

.. list-table:: The four survivors of the sign-off's draw (run of ``signoff run --only lock,design,bench,mutants``)
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Run
   * - 27 (all)
     - ``slot_valid[head_slot]`` stuck at 1 in the tracker's ``free_slot``
     - proved equal, no assumption
     - ``make mutant-tracker``, equivalence check, exit 0
   * - 102 (control)
     - the register port loads ``held_address`` in every ``clk_cfg`` cycle
     - proved equal under the handshake rules and the clock ratio
     - ``make mutant-port``, sby, PASS
   * - 90 (control)
     - the map loads ``input_mark_index`` in every cycle
     - proved equal under the rule that the datapath never waits for the map, which is argued and simulated but not proved
     - ``make mutant-map`` and ``make mutant-buffer``, sby, PASS
   * - 23 (all)
     - bit 0 of the extrapolator's ``in_flight`` reads 1
     - not equal, open
     - ``make mutant-timing``

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Survivors of the sign-off's draw
     - 23, 27, 90, 102
     - the same four, since the sign-off's own proof still gives up
   * - Proved equal to the original
     - none, each argued in the README
     - 27 with no assumption, 102 and 90 under rules of their inputs
   * - Shown to differ at the ports
     - none (the README's port-trace comparison of 23 and 102 found none)
     - 23, in two runs

Each proof is made on one unit with its other inputs free, so it holds inside the engine as well. The rest of the design is the same in both copies, and the unit's outputs are equal for every input sequence that its assumptions allow.

Tracker's free slot (27)
------------------------

``free_slot`` is true when either picture slot is empty. The mutant looks only at the slot after the head, so the two differ only while the head slot is empty and the other one is full. No input reaches that state. The reset empties both slots, a picture opens into the head slot whenever that one is empty, and a release empties the head slot and moves the head to the other one.

The mutated tracker is synthesized alone (12,186 cells, 2,353 registers) and the equivalence check compares that netlist with the reference of the original unit and with the reference of its own RTL. Both runs start from two cycles of ``rst_n``, with ``scan_en`` held at 0 and the registers free to differ in encoding. Both proved the two equal, with exit status 0 (the check's own verdict line is quoted in ``tools/README.rst``).

With ``tracker_free_slot_fault.patch`` (the other slot's flag stuck at 1, so a second picture can't open) the same job finds the two different, with exit status 1, after 26 s.

Register port's held address (102)
----------------------------------

The mutant copies the pin register into ``held_address`` in every ``clk_cfg`` cycle, not only when it takes a request. The core side copies ``held_address`` into ``reg_address`` once the synchronised request has risen, which is before its acknowledge returns, and the processor must hold ``cfg_addr`` until ``cfg_ack`` rises. The two copies therefore agree whenever the core reads the address. The exception is an access cut by ``rst_cfg_n``, whose request may already have crossed and still take effect once, while the processor may drop or change its request. The core reads the address at most three ``clk`` edges after the request was taken, and the mutant's copy changes no earlier than the second ``clk_cfg`` edge after it, so the ratio of the clocks keeps them equal.

``register_port_proof.sv`` puts the unit and its mutated copy side by side and compares all six outputs in every step. Each step of the proof may move either clock, either reset and any input. The assumptions are these:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - Both resets are asserted at the start.
     - power-up
   * - At least two rises of ``clk`` lie between two rises of ``clk_cfg``.
     - Slice-loss concealment engine, Targets (120 MHz and 50 MHz give two or three)
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held from the request until ``cfg_ack`` rises, except while ``rst_cfg_n`` is asserted.
     - Interface of slice_conceal, Register port and Where requests meet
   * - ``cfg_req`` rises only while ``cfg_ack`` is low.
     - Interface of slice_conceal, Register port

Beyond these the proof allows more than the engine will meet. Each reset may rise and fall at any step, and the processor may change its inputs at any step, not only at edges of ``clk_cfg``.

sby proved it with ``abc pdr``, an unbounded proof, in 26 s::

    [register_port] summary: engine_0 (abc pdr) returned PASS
    [register_port] DONE (PASS, rc=0)

Without the clock ratio, sby finds a trace in 11 steps in which ``clk`` rises once while ``clk_cfg`` rises four times. A request for 0x2601 is cut by ``rst_cfg_n``, the processor moves on to 0x2401, and the crossed request is performed at 0x2401 by the mutant. With ``port_held_address_fault.patch`` (``held_address`` never loaded) the proof fails at ``address_equal`` in step 16.

Map's mark index (90)
---------------------

The mutant copies the mark input's column and row bits into ``input_mark_index`` in every cycle, not only when it takes a mark. The index is read only when the map looks up the mark that it holds, which it does one to four cycles after taking it while it follows the head picture. The two copies differ only if the mark input changes between the take and the lookup.

``propagation_map_proof.sv`` compares the unit and its mutated copy with the four map macros cut out. Each macro's enable is compared in every cycle, and its address, write and data while it is enabled. Both copies read the same data, which is what real macros return as long as their pins agree. The count gate is modelled as a latch and an AND and turned into an enable. There are two assumptions on the mark input:

- Outside reset, ``mark_tag``, ``mark_col`` and ``mark_row`` change only in a cycle that offers a mark. The buffer between the datapath and the map works that way, and ``pipeline_register.sby`` proves it on the buffer (in under a second). It does not hold in the cycle in which a reset clears the buffer, when it doesn't matter, since the reset also empties the map's input.
- A mark is offered only while ``mark_ready`` is high, so the datapath never waits for the map. This is argued, not proved. The write unit forms one mark per 24 write responses, so marks come at least 24 cycles apart. The map is ready again at most five cycles after it took a mark whenever it follows the head picture, and it follows it whenever marks exist, because a picture is concealed only while it is the head and released only after all its marks are applied. ``make mutant-marks`` repeats the 12 sign-off runs with a monitor in the map: 1,104 marks, none waited.

sby proved it with ``abc pdr`` in 88 s::

    [propagation_map] summary: engine_0 (abc pdr) returned PASS
    [propagation_map] DONE (PASS, rc=0)

Without the second assumption, sby finds a trace in 10 steps in which a second mark is offered while the map still holds the first, and the mutant marks the second one's place (``map1_data_equal``). With ``map_mark_index_fault.patch`` (the index never loaded) the proof fails at ``map1_data_equal`` in step 6.

Extrapolator's in-flight flag (23)
----------------------------------

The extrapolator takes a second request early, while the first is still in its pipeline and the datapath waits for it. The mutant reads bit 0 of ``in_flight`` as 1, which stops that for every other pair of requests, so the second one is taken about 10 cycles later. Often its vector still reaches the fetch unit in the cycle in which the fetch unit would take it, since the fetch unit's setup of the first macroblock lasts about as long. The later request still shows at the ports in two ways. It stays longer in the buffer in front of the extrapolator, so the tracker frees the entry of its range queue later, and its bank reads come later, where they can meet a motion-field write.

``make mutant-timing`` makes every sign-off run and the run ``queue_timing`` on the original and on the mutated copy, with a trace of every output in every cycle. Every run passes on both copies, and two of them differ:

.. list-table:: First output that differs (``make mutant-timing``)
   :header-rows: 1

   * - Run
     - Cycle
     - Output
     - Later differences
   * - ``+test=case +case=gap_before_loss +seed=2``
     - 2192
     - ``mf_ready`` (an entry is taken a cycle later)
     - read and write ports from cycle 2206, the release of tag 2 five cycles earlier and of tag 3 eight cycles later, with the same tokens
   * - ``+test=queue_timing``
     - 3116
     - ``tok_ready``
     - the tokens of the 34th and 35th range are taken at cycles 3126 and 3130 instead of 3116 and 3120, and nothing else changes

``queue_timing`` is a run of our own and not one of the sign-off runs. It holds 13 tokens behind a full range queue while the scheduler starts on a new head picture.

Both copies meet every limit of the specification (vector latency 12 in both), and the tokens, entries, writes and releases are the same. Only their cycles move. The interface says no more than that a token waits until the scheduler has taken a range and that entries are taken at most once every four cycles (Interface of slice_conceal, Slice tracking and Propagation map and release). No proof of equality can exist, and a bench run could catch the mutant only against a timing that the documents do not give. We leave it as a survivor, within the sign-off's bar (26 of 30 caught are needed).

Runs and times
--------------

All runs use 3 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Time
   * - ``mutant-proofs``
     - the tracker (two equivalence runs), the register port, the map and the buffer
     - 2 min 36 s
   * - ``mutant-proofs-test``
     - the same proofs on a fault patch each, which must fail with the expected message
     - 37 s
   * - ``mutant-runs``
     - the 12 sign-off runs with the mark monitor, then the 12 runs and ``queue_timing`` on the original and on mutant 23
     - 19 s
   * - ``mutant-runs-test``
     - the mark runs on a map that is ready one cycle in four, and the timing runs on two equal copies
     - 15 s

``make ci-mutants`` runs all four, in 3 min 41 s in our last run. We suggest adding it to ``make test``, whose layout stages take far longer. An undecided proof or one that reaches its time limit (600 s) fails the target.

The mutant check was run again after the testbench gained ``queue_timing``, which is not one of the sign-off runs. It still passes with the same four survivors (28 of 30 and 18 of 20 caught, 378 s).

What is not covered
-------------------

- The map's proof rests on the rule that the datapath never waits for the map. It is argued from the units' behaviour and held in every bench run, but not proved.
- The proofs are made on the RTL with ``scan_en`` at 0. That the netlists equal the RTL is the flow's own equivalence check.
- The register port's proof takes the clocks as ideal edges and the synchronizers as two flip-flops, so it says nothing about metastability.

Functional-ECO revision's draw
------------------------------

The functional ECO's sign-off configuration draws its own mutants over the RTL in ``eco/rtl``. We ran its design, bench and mutants checks (``signoff run --only design,bench,mutants -j 3``). The mutants check passed in 349 s and caught 27 of 32 in the draw over all modules (2 more were equivalent) and 17 of 20 in control logic. Six survived:

.. list-table:: Survivors of the functional ECO's draw
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Run
   * - 23, 27, 90, 102
     - as in the released draw (90 now at ``eco/rtl/propagation_map.sv:543``)
     - as above
     - ``make mutant-proofs``, ``make mutant-runs``
   * - 19 (all)
     - ``~write`` stuck at 1 in the ``A_REN`` of store bank 3 (``u_bank3``)
     - differs in test mode, caught by a new bench run
     - ``make feco-mutant-held-word``
   * - 99 (control)
     - ``window_valid`` stuck at 1 as the load condition of the map's fetch registers
     - proved equal, no assumption
     - ``make feco-mutant-map-window`` and ``feco-mutant-map-macro``, sby, PASS

The targets are in ``eco/mutants.mk`` and work on copies of the functional ECO's RTL. The earlier proofs and runs of 23, 27, 90 and 102 were made on ``rtl/`` and were not repeated on ``eco/rtl``. 23, 27 and 102 lie in files that the functional ECO does not change. 90 lies in the map, whose copy in ``eco/rtl`` differs only in passing ``test_mode`` to its four wrappers.

Store bank's read enable (19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, bank 3's macro has ``A_REN`` high on every write as well. The macro's model then loads its output register with the written word, where the original leaves the word of the last read there.

In functional mode this changes no output. The store loads a bank's output into ``bank_data`` only in the cycle after a read of that bank (``read_done``), and a write is never granted to a bank that is read in the same cycle. The output register therefore holds the read word whenever it is loaded, in both copies. This is argued from the RTL and not proved.

In test mode the macro is off and its output holds. The capture flops behind bank 3 then see the last word written before ``test_mode`` rose instead of the last read word that the integration notes give for the functional-ECO revision (Integration notes, Test). Those flops are in the scan chains, so a capture followed by an unload would show the change at ``scan_out`` of the netlist. In the RTL the chains are not stitched, and the port traces of the three runs below were the same for both copies.

The test-mode bench can't catch the mutant as it is. It draws pictures of two or three macroblock rows, and a bank holds the rows of its number modulo 8, so bank 3 is never accessed. ``store_held_word_tb`` runs the same bench with the height given by ``+height``, and ``held_word_monitor`` is bound into every store wrapper. The monitor keeps the word of each bank's last read and fails a run where the wrapper's output differs from it in any test-mode cycle. ``make feco-mutant-held-word`` runs three seeds and heights on the ECO's RTL and on a copy with ``feco_store_read_enable.patch``, which mutates bank 3 alone as the draw does. We first ran seeds 1 to 4 at heights 4 to 6 on the mutant. The monitor stopped 9 of these 12 runs, 5 of them where bank 3 had been read before its last write ahead of test mode and 4 where it had never been read (its held word is then unknown in the original). In the other 3 the merged word of bank 3's last write equalled its last read word. The target keeps three of the five runs with a known read word.

.. list-table:: ``make feco-mutant-held-word``, bank 3
   :header-rows: 1

   * - Run
     - Original
     - Mutant
   * - ``+seed=4 +height=4``
     - BENCH PASS, 246 test-mode cycles, 0 differed
     - stopped by the monitor, 246 of 246 differed
   * - ``+seed=2 +height=5``
     - BENCH PASS, 216 cycles, 0 differed
     - stopped, 216 of 216 differed
   * - ``+seed=2 +height=6``
     - BENCH PASS, 252 cycles, 0 differed
     - stopped, 252 of 252 differed

The first run's failure on the mutant reads::

    held word of store_held_word_tb.bench.dut.store.u_bank3.held_word is 47fa7fcf4bfb7fff, not the last read word 040200034802ffee

``make feco-mutant-held-word-test`` runs the target on a copy without the mutant, which must then fail with ``the monitor did not stop the mutant``, and it does.

Note that the interface note's table for the functional-ECO revision gives the held word as that of the last access made before ``test_mode`` rose (Interface of slice_conceal, Test mode). For a store bank whose last access was a write, that describes the mutant and not the RTL. The integration notes give the last read word, which is what the RTL does.

Map's fetch registers (99)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads the fetch registers (``fetch_address``, ``fetch_macro``, ``fetch_own_address``, ``fetch_index``, ``fetch_intra`` and ``fetch_found``) in every cycle, not only while ``window_valid`` is high. An entry enters the footprint stages only in phase 1, so ``edge_valid`` is high only in phase 2 and ``window_valid`` only in phase 3, and the window registers change only at the edge into phase 3. The original loads the fetch registers at the edge into phase 0. The mutant loads them at every edge from window registers that have not changed since the edge into phase 3, so during the four phases in which the registers are read (reference reads in phases 0 to 3, the update in phase 3) both copies hold the same values. At other times the fetch registers are read only under ``fetch_valid`` or a fetch mask, which both copies reset and load alike.

``feco_map_window_proof.sv`` compares the map and its mutated copy as the proof of mutant 90 does, with the four macros cut out and their read data shared, and with ``scan_en`` and ``test_mode`` free. It needs no assumption beyond a reset at the start. The patch changes the condition of the whole block, and the draw names ``fetch_macro`` as the logic that it mutated, so we proved a second copy too, in which ``fetch_macro`` alone is loaded in every cycle (``feco_map_window_macro.patch``). sby proved both with ``abc pdr``::

    [feco_map_window] summary: engine_0 (abc pdr) returned PASS
    [feco_map_window] DONE (PASS, rc=0)

With ``feco_map_window_fault.patch`` the registers load with ``edge_valid``, a cycle early and from the previous entry's window, and the proof fails at ``map0_enable_equal`` in step 9 (``make feco-mutant-map-window-test``).

Runs and times
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``feco-mutant-map-window``
     - PASS
     - 2 min 3 s
   * - ``feco-mutant-map-macro``
     - PASS
     - 2 min 10 s
   * - ``feco-mutant-map-window-test``
     - the proof failed on the fault, as it must
     - 9 s
   * - ``feco-mutant-held-word``
     - 3 runs passed on the original, the monitor stopped the mutant in all 3
     - 2 s
   * - ``feco-mutant-held-word-test``
     - the copy without the mutant failed the target, as it must
     - 1 s

``make feco-mutants`` runs all five, in 4 min 28 s in our last run. sby ran with ``-j 3`` and the simulator with 3 threads.

Functional mode of 19 and the released survivors on this revision's sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw's other four survivors (23, 27, 90 and 102) are those of the released draw, whose proofs had been made on ``rtl/``. ``make feco-mutants-released`` makes each proof and run again on the files that ``eco/design.json`` names. The tracker, register port, buffer and extrapolator files are the same in both design files, and the targets take them from the design file, so a patch that no longer applied would fail. The map is the ECO's own copy, so mutant 90 has a patch for ``eco/rtl/propagation_map.sv`` and a proof wrapper (``feco_propagation_map_proof.sv``) with ``scan_en`` and ``test_mode`` free and the mark rule of the released proof.

``make feco-mutant-store-read`` proves 19 in functional mode. The store and its copy with the mutant are compared at the unit's ports and at every macro pin, with ``test_mode`` held low. Each macro is cut out and its output register is modelled in the wrapper ``feco_store_read_proof.sv``: a read in both copies loads one shared free word, and the mutant's read during a write loads a free word of its own. Bank 3's read enable may differ only on a write, which is the mutant, and every other pin must agree. Registers without a reset (the bank output words) start equal in both copies. sby proved it with ``abc pdr`` (unbounded). The fault ``feco_store_read_fault.patch`` also loads the bank output registers after a write, so that bank 3's written word reaches ``bank_data``, and the proof fails on it at step 6.

.. list-table:: Runs of December 23 (sby ``-j 2`` for the released proofs and ``-j 1`` for the store, simulator with 2 threads)
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``feco-mutant-released-tracker`` (27)
     - equal to the original and to its own RTL, exit 0 twice
     - about 2 min
   * - ``feco-mutant-released-port`` (102)
     - PASS
     - 28 s
   * - ``feco-mutant-released-map`` (90)
     - PASS under the mark rule
     - 2 min 28 s
   * - ``feco-mutant-released-map-test``
     - the proof failed on the fault, as it must
     - 9 s
   * - ``feco-mutant-released-buffer``
     - PASS
     - under 1 s
   * - ``feco-mutant-released-marks``
     - 12 runs, 0 cycles in which a mark waited for the map
     - a few minutes
   * - ``feco-mutant-released-timing`` (23)
     - the ports differ in 2 runs (``+test=queue_timing``: first at clk cycle 3116, ``tok_ready``), every run passed on both copies
     - a few minutes
   * - ``feco-mutant-store-read`` (19)
     - PASS
     - 13 min 8 s
   * - ``feco-mutant-store-read-test``
     - the proof failed on the fault (``bank_data_equal``), as it must
     - 1 min 37 s

What is not covered
~~~~~~~~~~~~~~~~~~~

- The functional-mode proof of 19 replaces each macro by its output register and a shared free word, which holds while both copies write the same words to the same addresses, as the proof asserts at the pins. It starts both copies' registers without a reset from equal values.
- The bench run catches mutant 19 through a monitor inside the design. At the ports of the RTL we saw no difference in these runs, and the change at ``scan_out`` of a netlist is argued, not simulated.
- The runs of ``feco-mutant-held-word`` are not in the sign-off configuration, so the sign-off's draw still lists 19 as a survivor.
- The proof of 99 is made on the RTL of the map alone. That the netlist equals the RTL is the flow's own equivalence check.
- The store proof takes 13 minutes, so it runs in ``make signoff`` and not in CI.
- The interface note's wording of the held word in test mode (last access, not last read) is left for the document's owner.

Memory BIST derivative's draw
-----------------------------

The memory BIST derivative's whole sign-off in the release 1.3 run caught 28 of 30 mutants over all modules and 17 of 20 in control logic, within the release bars. Its report names five survivors. Three of them are mutations of files that the derivative takes unchanged from ``lp/rtl``, and the same mutations survive the low-power derivative's draw, where they had been proved or run on that derivative's design only. The other two lie in the derivative's own map and collar and had been neither caught nor proved. ``bist/mutants.mk`` now settles all five on copies of the files that ``bist/design.json`` names, and every run in it uses the derivative's own main testbench with the free-cycle check of ``tests/bist`` bound in.

.. list-table:: Survivors of the memory BIST derivative's draw (release 1.3 run)
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Target
   * - 27 (all)
     - ``!out_ready`` inverted in the skid load of the write unit's response port (``lp/rtl/pipeline_register.sv:44``)
     - proved equal under the write unit's rules, which a monitor holds in all 12 runs of the derivative's main testbench
     - ``bist-mutant-response``, ``bist-mutant-rules``
   * - 32 (all)
     - bit 0 of the extrapolator's ``in_flight`` stuck at 1 (``lp/rtl/vector_extrapolator.sv:406``)
     - not equal: the ports differ in 2 of 13 runs, every run passes on both copies; stays a survivor
     - ``bist-mutant-timing``
   * - 102 (control)
     - ``window_valid`` stuck at 1 as the load condition of the map's fetch registers (``bist/rtl/propagation_map.sv:423``)
     - proved equal, no assumption
     - ``bist-mutant-map-window``, ``bist-mutant-map-macro``
   * - 106 (control)
     - ``take_request`` stuck at 1 as the load condition of the register port's ``held_address`` (``lp/rtl/register_port.sv:99``)
     - proved equal under the handshake rules and the clock ratio
     - ``bist-mutant-port``, ``bist-mutant-port-fields``
   * - 111 (control)
     - ``!rst_n`` inverted in the enable of map collar 2's clock gate (``bist/rtl/bist_collar.sv:41``)
     - proved equal at the controller's outputs and the macro's pins; caught by a run of our own that reaches inside the design
     - ``bist-mutant-collar-proof``, ``bist-mutant-collar-gate``

Map's fetch registers (102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation is the one proved as 99 of the functional ECO's draw and 101 of the low-power one. The fetch registers sit behind their own gate, which opens with ``window_valid``, the reset or ``scan_en``, so the mutant loads them in addition only in reset and while ``scan_en`` is high. The derivative's map adds the four collars, the self-test bus and ``idle``, and its read-data registers also load while a collar's ``A_BIST_EN`` is high. ``bist_map_proof.sv`` is therefore a proof wrapper of its own: both copies of the map with their collars inside, the four macros cut out as boxes with the self-test port (``bist_stand_ins.v``), their read data shared, and ``scan_en``, ``test_mode`` and the whole self-test bus free in every step. It compares every output of the map, ``bist_fail`` and ``idle`` among them, and each macro's functional and self-test pins while the pins' own enables select them. Only a reset at the start is assumed. The draw names ``fetch_macro``, so a second copy loads that register alone in every cycle (``bist_map_window_macro.patch``). sby proved both with ``abc pdr``. With ``bist_map_window_fault.patch`` (fetch gate and registers on ``edge_valid``, a cycle early) the proof fails at ``map0_enable_equal`` in step 9.

Map collar 2's clock gate (111)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collar's gate opens with the repeater's enable, the collar's own ``macro_enable`` or the reset. The mutant opens it with ``rst_n`` high, so outside a reset collar 2 of the map loads in every cycle. Its enables then load zero, as the original's have done at the last open edge, so ``A_BIST_EN`` and ``A_BIST_MEN`` stay equal and low. Its address, pattern, expected and fail registers follow their inputs, where the original holds them. The macro ignores the self-test port's address and data while ``A_BIST_EN`` is low, and the controller takes a fail bit only six cycles after a read command of its own, by when the collar's pipeline has been loaded in both copies since the test began with at least 512 writes.

``bist_collar_gate_proof.sv`` puts the controller, map repeater 10 and the collar beside a second set whose collar is the mutant. The other eleven fail bits and the collar's read word are shared inputs, since the other collars and the read-data register are the same in both copies while the pins agree, and every other input, ``scan_en`` and ``rst_n`` among them, is free in every step. The proof holds all eleven outputs of the controller equal and the collar's macro pins, the address and data while ``macro_enable`` is high. sby proved it with ``abc pdr``. With ``bist_collar_gate_fault.patch`` (the gate leaves out the repeater's enable, so no test reaches the macro) it fails at ``macro_enable_equal`` in step 5.

The proof says nothing of test mode. In a scan capture the mutant's collar loads where the original holds, so its registers differ after a capture, which only the chains of a netlist show. The RTL has no chains, and the port traces of the 12 runs below are the same for both copies. ``collar_gate_monitor.sv`` is bound into every collar and fails a run in which a collar register changes at an edge at which its gate must be shut (repeater's and own enables low, ``rst_n`` high, ``scan_en`` low). ``make bist-mutant-collar-gate`` runs the 12 runs of the main testbench on the original and on the mutant. No run of the original shows a change, and the monitor stops the mutant in all 12, at map collar 2 alone::

    collar gate monitor: registers of slice_conceal_bist_tb.dut.map.g_collar[2].u_collar.gate_monitor changed at ... while the gate was shut

This run reaches inside the design, so it is not a bench of the sign-off, whose draw still counts 111 as a survivor. ``bist-mutant-collar-gate-test`` runs the target with a copy without the mutant, which must then fail with ``the monitor did not stop the mutant``.

Register port (106) and write unit's response port (27)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both files are the low-power derivative's, unchanged, so the low-power derivative's proofs fit them as they are. The targets run ``lp-mutant-port`` and ``lp-mutant-response`` with every file taken from ``bist/design.json``, and a patch that no longer applied to the named file would fail. 106 is proved under the handshake rules and the clock ratio, and so is the whole block of held fields (``lp_port_held_fields.patch``). 27 is proved where no write response arrives while the port holds one that waits. The write monitor holds that rule, and the mark monitor the map's readiness that it rests on, in all 12 runs of the derivative's main testbench (``bist-mutant-rules``), self-test runs and resets in mid-test among them. Each has its failing case: ``lp_port_held_address_fault.patch`` fails the port proof at ``address_equal``, ``lp_response_skid_fault.patch`` the response proof, and ``lp_write_count_fault.patch`` (a macroblock complete at its 23rd response) makes the write monitor report a response that arrived while one waited.

Extrapolator's in-flight flag (32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As 23 and 26 of the earlier draws, the mutant moves the cycles in which entries and tokens are taken. ``make bist-mutant-timing`` runs the 12 runs of the derivative's main testbench and ``queue_timing`` on both copies with a trace of every output. Every run passes on both, and two differ:

.. list-table:: First output that differs (``make bist-mutant-timing``)
   :header-rows: 1

   * - Run
     - Cycle
     - Output
   * - ``+test=case +case=gap_before_loss +seed=2 +bist=invert_banks``
     - 2192
     - ``mf_ready`` (1 against 0)
   * - ``+test=queue_timing``
     - 3116
     - ``tok_ready`` (1 against 0)

The documents leave that timing free, so 32 is not equal and stays a survivor. ``bist-mutant-timing-test`` runs two equal copies, which must show no difference.

Runs and times
~~~~~~~~~~~~~~

.. list-table:: Runs of December 24 (sby ``-j 3``, simulator with 3 threads)
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``bist-mutant-map-window`` (102)
     - PASS
     - 240 s
   * - ``bist-mutant-map-macro`` (102, ``fetch_macro`` alone)
     - PASS
     - 190 s
   * - ``bist-mutant-collar-proof`` (111)
     - PASS
     - 30 s
   * - ``bist-mutant-collar-gate`` (111)
     - 12 runs passed on the original with no change in any collar, the monitor stopped the mutant in all 12, no port difference
     - 50 s
   * - ``bist-mutant-port`` (106)
     - PASS
     - 60 s
   * - ``bist-mutant-port-fields`` (106, all held fields)
     - PASS
     - 86 s
   * - ``bist-mutant-response`` (27)
     - PASS under the write unit's rule
     - 5 s
   * - ``bist-mutant-rules`` (27)
     - 12 runs, 0 cycles in which a mark waited, 0 broken rules of the write unit
     - 14 s
   * - ``bist-mutant-timing`` (32)
     - the ports differ in 2 runs, every run passed on both copies
     - 39 s
   * - ``bist-mutants-test``
     - each of the 7 failing cases failed as it must (the map proof at ``map0_enable_equal`` in step 9, the collar proof at ``macro_enable_equal`` in step 5)
     - 152 s

``make bist-mutants`` ran the nine targets in 11 min 55 s. The two new proofs have sby's time-out of 1,200 s and the low-power derivative's proofs their own 600 s. An undecided proof or one that reaches its time-out fails its target.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The sign-off's draw still counts all five as survivors, since its own proof gives up and the runs that catch 111 reach inside the design.
- 27 and 106 rest on rules of their inputs. The write unit's rule is held in the 12 runs, not proved, and 106's handshake rules are those of the interface note.
- The proof of 111 shares the collar's read word between the copies and takes the other collars' fail bits as free, which holds while the pins that the proof compares agree. Its difference in a scan capture is argued from the RTL, not simulated on a netlist.
- The proofs are made on the RTL. That the netlist equals the RTL is the flow's own equivalence check.
- ``lp-mutant-rules`` negates only the exit-status test of the bench's verdict, so in a run that exits 0 it reads the monitors' lines and not the bench's last line. Its low-power runs were not made again here. ``bist-mutant-rules`` sets the monitors' lines aside and reads the whole verdict.

Draws on the RTL with the second set of mends
---------------------------------------------

Commit cf21ac3 mended the entry rule, the waiting token and the kept start pulses in every revision. In both trackers a start pulse is now kept while ``(!started && !open_now) || (pulse_ahead <= 11 && (open_now || pulse_ahead != 0))``. The sign-off's draws on that RTL, which run the locked main testbench alone, leave one new survivor in every draw, the keep rule with ``!started`` inverted, and the base draw a second one, the map's ``window_valid`` that the functional ECO's draw had left before. Several older survivors moved up by one.

.. list-table:: Survivors of the draws on the mended RTL
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - New
     - Moved by one
   * - Base and ECO (``slice_conceal.toml``, ``slice_conceal_eco.toml``)
     - 23, 27
     - 90, 99, 100, 103
     - 99, and 100 in the base draw
     - 103 (was 102)
   * - Functional ECO (``slice_conceal_feco.toml``)
     - 19, 23, 27
     - 90, 99, 100, 103
     - 99
     - 100 (was 99), 103 (was 102)
   * - Low-power derivative (``slice_conceal_lp.toml``)
     - 19, 22, 26, 30
     - 101, 102, 106
     - 101
     - 102 (was 101), 106 (was 105)
   * - Memory BIST derivative (``slice_conceal_bist.toml``)
     - 27, 32
     - 102, 103, 107, 112
     - 102
     - 103 (was 102), 107 (was 106), 112 (was 111)

The moved survivors are the same mutations of files that the mends did not change, so the targets named above for their old numbers apply to them as they are. The new ones are covered as follows:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Target
   * - 99 of the base, ECO and functional-ECO draws, 101 of the low-power draw, 102 of the memory BIST derivative's draw
     - ``!started`` inverted in the tracker's ``keep_pulse`` (``rtl/slice_tracker.sv:654``, ``lp/rtl/slice_tracker.sv:732``)
     - not equal, caught by a port-rule run of our own
     - ``mutant-keep-pulse``
   * - 100 of the base and ECO draws (control)
     - ``window_valid`` stuck at 1 as the load condition of the map's fetch registers (``rtl/propagation_map.sv:376``)
     - proved equal, no assumption
     - ``mutant-map-window``, ``mutant-map-macro``

Tracker's kept start pulses (99, 101, 102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant keeps a pulse on ``started && !open_now`` where the original keeps it on ``!started && !open_now``. That changes two things at the ports:

- Until the first picture after ``rst_n`` opens, the original keeps every pulse, as the interface note requires. The mutant keeps only a pulse 1 to 11 tags ahead of ``last_tag``, which the reset sets to 0. A pulse with tag 0 or 12 to 15 is dropped, and a first picture with that tag has no deadlines.
- Once a picture has opened, the mutant keeps every pulse outside an opening cycle, late pulses of pictures still on display among them, so two late pulses can push an early kept pulse out of the two-pulse store.

The port-rule run ``pulse_before_first`` uses the first difference. After the reset and the settings (``DISPLAY_DELAY`` 6,620, ``ROW_TIME`` 0, ``LEAD`` 5,120) the start pulse of picture 13 comes before any token, and 13 opens 100 cycles later as the first picture with macroblock 0. Every row falls due 6,620 cycles after the pulse, so row 1 is declared missing 1,500 cycles after it, ahead of the token of macroblocks 1 to 3 at 1,700 cycles. The original drops that token and releases 13 with three macroblocks concealed. The mutant has dropped the pulse, takes the token and releases 13 whole. The run is a control of the first set. It passes on the RTL of 688610e, 5a80849 and the present one, since all three keep every pulse before the first picture opens.

``make mutant-keep-pulse`` copies the files of ``design.json`` and ``lp/design.json``, applies ``tracker_keep_pulse.patch`` or ``lp_tracker_keep_pulse.patch`` to the copy's tracker with ``--fuzz=0``, and runs ``pulse_before_first`` on each original and mutant. It passes only where the run ends ``BENCH PASS`` on both originals and ``BENCH FAIL`` on both mutants. A run that ends without a verdict fails it either way::

    design.json, original
    pulse_before_first: PASS in 0.3 s
      first picture 13 after its early start pulse: DEADLINE_ROWS 1, TOKENS_DROPPED 1, released as 0xa003003d
    design.json, mutant
    pulse_before_first: FAIL in 0.3 s: BENCH FAIL pulse_before_first: 3 checks failed, the first: engine, cycle 2183: release token 0x2000000d for picture 13, expected concealed 3 and dropped 1
      first picture 13 after its early start pulse: DEADLINE_ROWS 0, TOKENS_DROPPED 0, released as 0x2000000d

The low-power copies print the same lines. ``mutant-keep-pulse-test`` runs the target on copies without the mutant, which must then fail with ``2 of 4 runs ended otherwise``, and it does.

The second difference is not run. The RTL of 688610e kept every pulse, as the mutant does after the first opening, so a run of it could only be a defect run of the first set, and ``pulse_before_first`` already tells the mutant apart.

Map's fetch registers (100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the mutation proved as 99 of the functional ECO's draw, on the base's map, which differs from the ECO's only in having no ``test_mode`` for its wrappers. The functional ECO's proof wrapper therefore doesn't fit, but the base map's own wrapper from mutant 90 does. Its two rules of the mark input, with ``scan_en`` held at 0, now apply only with ``MARK_RULES`` defined, which ``propagation_map.sby`` does. ``map_window.sby`` reads it without, so the proof of 100 has ``scan_en`` free and assumes only a reset at the start. As with 99, the draw names ``fetch_macro``, and a second copy loads that register alone in every cycle (``map_window_macro.patch``). sby proved both with ``abc pdr``::

    [map_window] summary: engine_0 (abc pdr) returned PASS
    [map_window] DONE (PASS, rc=0)

With ``map_window_fault.patch`` (fetch registers loaded with ``edge_valid``) the proof fails at ``map0_enable_equal`` in step 9, as the functional ECO's did. The proof of 90 still passes with the rules under ``MARK_RULES`` (96 s) and still fails on its fault.

Runs and times
~~~~~~~~~~~~~~

.. list-table:: Runs on the mended RTL (sby ``-j 3``, simulator with 3 threads, beside other long runs)
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``mutant-keep-pulse``
     - passed on both originals, failed on both mutants
     - 4 s
   * - ``mutant-keep-pulse-test``
     - the copies without the mutant failed the target, as they must
     - 6 s
   * - ``mutant-map-window`` (100)
     - PASS
     - 2 min 4 s
   * - ``mutant-map-macro`` (100, ``fetch_macro`` alone)
     - PASS
     - 1 min 26 s
   * - ``mutant-map-window-test``
     - the proof failed on the fault, as it must
     - 12 s
   * - ``port-rules``
     - every run as it must on all six design files, ``pulse_before_first`` passed on each
     - 80 s
   * - ``port-rules-before``
     - as it must on 688610e and 5a80849, ``pulse_before_first`` passed on both
     - 20 s

``mutant-proofs`` now holds the two proofs of 100 and ``mutant-proofs-test`` its fault, and ``ci-mutants`` runs ``mutant-keep-pulse`` and its test as well. ``make ci-mutants`` passed all eight targets in 13 min 18 s, on a machine shared with other long runs.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The sign-off's draws still count both new mutants as survivors, since the port-rule runs are not among the sign-off's runs.
- The spare-cell and metal-only draws were not run on the mended RTL. Their trackers are ``lp/rtl/slice_tracker.sv`` and their maps ``bist/rtl/propagation_map.sv``, as in the memory BIST derivative, but ``mutant-keep-pulse`` runs only the files of ``design.json`` and ``lp/design.json``.
- The targets of the low-power and memory BIST derivatives' older survivors were not made again on the mended RTL.
- The proof of 100 is made on the RTL of the map alone. That the netlist equals the RTL is the flow's own equivalence check.

README open item
----------------

Proposed text for the "Mutants" item of the README's open items:

- Mutants: the sign-off's draw still leaves 2 of 30 and 2 of 20, because its own proof gives up after a minute. Three of them are proved equal to the original at their unit's ports (``make mutant-proofs``, see ``runs/mutant_proofs.rst``): the tracker's head-slot flag without assumptions, the register port's held address under the handshake rules of the interface and the ratio of the two clocks, and the map's mark index under the rule that the datapath never waits for the map, which is argued and held in every bench run but not proved. The extrapolator's in-flight flag stuck at 1 is not equal to the original. It moves the cycles in which tokens and entries are taken and the frame store is accessed, while every run still passes with the same results (``make mutant-runs``). The documents leave that timing free, so no bench run can catch it.
