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

README open item
----------------

Proposed text for the "Mutants" item of the README's open items:

- Mutants: the sign-off's draw still leaves 2 of 30 and 2 of 20, because its own proof gives up after a minute. Three of them are proved equal to the original at their unit's ports (``make mutant-proofs``, see ``runs/mutant_proofs.rst``): the tracker's head-slot flag without assumptions, the register port's held address under the handshake rules of the interface and the ratio of the two clocks, and the map's mark index under the rule that the datapath never waits for the map, which is argued and held in every bench run but not proved. The extrapolator's in-flight flag stuck at 1 is not equal to the original. It moves the cycles in which tokens and entries are taken and the frame store is accessed, while every run still passes with the same results (``make mutant-runs``). The documents leave that timing free, so no bench run can catch it.
