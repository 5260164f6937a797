Design review
=============

The plan was reviewed in two rounds before the RTL. The first round (R1 to R10) looked for faults in ordinary operation, at limits and mode changes, and against the budgets. The second round (S1 to S5) came later, from a reading of the plan and the requirements in which nothing was run. A third set (F1 to F4) came from a reading of the signed-off base layout route-8 (its pictures, constraints, flow hooks and run records) before netlist freeze. A fourth set (H1 to H4) came from a rebuild of release 1.0 from a clean checkout and a reading of what it hands to the chip team. After release 1.0.1, one more finding (T1) came from its open items and led to the only RTL change after freeze, the functional-ECO revision of release 1.1; the plan for that revision was then read against the delivered block's RTL, constraints, ECO stage and sign-off files, which gave K1 to K4. Release 1.1 as delivered was then read from the repository (README, records, the functional ECO's RTL, stage scripts and configuration, with nothing run), which gave L1 to L4, and the plan of the low-power derivative of release 1.2 was read against the delivered RTL, benches, flow scripts and sign-off files, which gave M1 to M5. Release 1.2 as delivered was read from the repository (README, release record, the derivative's changed modules, design file, configuration, flow folder, run records and layout picture, with nothing run), which gave N1 to N5. Its open items led to the second RTL change, the memory BIST derivative of release 1.3 (B1), whose plan was read against the low-power derivative's RTL, the locked bench, the flow and the SRAM macro's datasheet, model, LEF and Liberty, which gave P1 to P4. Release 1.3 as delivered was read from the repository (README, release record, the BIST derivative's route record, configuration, SRAM wrappers, interface note and layout picture, with nothing run), which gave Q1 to Q7. Its lack of spare cells (U1) and a change asked for after it (U2) led to release 1.4, the spare-cell revision and the metal-only ECO on it, whose plan was read against the requirements, the new levels' locked limits, the BIST derivative's RTL, ECO stage and records and the sign-off's notes on frozen checks and ECOs. That reading gave four findings, listed here as V1 to V4, since R1 to R10 name the first round. Every finding below holds against the plan as it then stood; its fix is now part of the specification, and the last column names the testbench run (``+test=``), replay case or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up or ``rst_n`` alone the first picture's map macro holds stale states, about three quarters read as final, so its final count never reaches the picture size and the engine hangs.
     - high
     - A 230-bit word-written vector (unmarked words read as zero), cleared at each new head picture and by ``rst_n``; a tag register with a valid bit per map macro.
     - ``core_reset`` (reset in mid-traffic, then a picture released with exact counts); four-state simulation after reset
   * - R2
     - A macroblock below a concealed row with vector (0, +1/4) reads rows that a 17 x 17 footprint misses, so it is marked clean; a row-major map then needs six reads per update.
     - high
     - 21-sample footprint in each fractional direction; map words tiled 8 x 2 macroblocks, so at most four reads.
     - ``case`` with ``map_corners``; ``map_cycles_per_mb`` in ``workload``
   * - R3
     - Completion 0-99, loss 200-299, completion 300-3599: the gap 100-199 was never marked missing and the picture never released.
     - high
     - Any token starting past the frontier adds the gap; ranges merge; parts below the frontier are dropped and counted.
     - ``case`` with ``gap_before_loss``; ``tracker_limits``
   * - R4
     - ``rst_n`` alone in mid-picture restarted the tracker with its frontier at 0, so decoded pixels were overwritten with grey, and entries of the old tag waited for ever.
     - high
     - After ``rst_n`` tokens are dropped until one starts a picture at macroblock 0, which has no predecessor; entries of other tags are taken and discarded.
     - ``core_reset``
   * - R5
     - Tags 5 closed, 6 open, then 8: entries of 8 waited for 7's release, and 8 aliased 6's motion-field slot.
     - medium
     - A tag other than the open one, the next, or one of the four before closes the open picture, counts a tag error and restarts as a first picture.
     - ``tracker_limits``; ``case`` with ``tag_rules``
   * - R6
     - An acknowledge already in the ``clk_cfg`` synchronizer when ``rst_n`` cleared the read data reached the processor with zero data; an acknowledge in flight could be taken for the next request.
     - medium
     - The ``clk_cfg`` side owns the handshake, acknowledges only a request it took, waits for the returned acknowledge to fall, and reads back from a register without reset.
     - ``cfg_reset``; ``core_reset``
   * - R7
     - A loss across a picture boundary closed X - 1 only at X's first token, so its last rows missed the display; X's head rows were reported on time although already read.
     - high
     - Row deadlines from each picture's display start; at due time less ``LEAD`` the unreceived rest of the row is declared missing; late tokens are dropped and counted.
     - ``deadlines``
   * - R8
     - A 225-cycle map clear at each release collided with a backlog of entries, which were lost, zeroed or stalled the port.
     - medium
     - The word-written vector of R1 replaces the sweep.
     - ``workload`` (entries back to back across releases); ``case`` runs
   * - R9
     - A pipeline register on every bus over 1.5 mm gave 14 cycles of vector latency against 13.
     - medium
     - Bank address and read-data buses are single-cycle register-to-register crossings; the schedule gives 12 cycles.
     - ``vector_latency_cycles`` in ``workload``; placed timing of the bank buses at the slow corner
   * - R10
     - Nothing kept the ECO within its 3% instance budget: about 476 nets between 1.0 and 1.5 ns and up to 1,420 SRAM input pins near 40 ps of hold slack (estimates).
     - medium
     - SRAM inputs driven per net; the base closed with an SRAM hold margin; every base layout reports the ECO forecast, which must stay under 2% of instances at netlist freeze.
     - ECO forecast script on every layout
   * - S1
     - A free-running frame timer drifts against the encoder's oscillator (20 ppm slow loses 40 cycles a picture), so after some minutes every row is declared missing before its token arrives.
     - high
     - The display engine's start pulse (``rel_start`` with its tag) times each picture's rows; the frame timer and its register are gone.
     - ``deadlines``
   * - S2
     - Macroblocks decoded from clean references before their slice is reported lost are concealed, but the map ignores the marks because they are already final, so they stay clean.
     - high
     - A concealment mark sets state 3 from any state; the damaged count grows unless the old state was 2 or 3, the final count only from state 0.
     - ``case`` with ``decoded_then_lost``
   * - S3
     - A late or repeated token of the previous picture (tag one behind the open picture) met the tag error rule and restarted the open picture.
     - high
     - Tags one to four behind the open picture are dropped and counted; only other tags restart.
     - ``tracker_limits``; ``case`` with ``tag_rules``
   * - S4
     - After ``rst_n`` the rule for entries needs the first picture's tag before any token has given it: an entry of the first picture could be discarded (a hang) or one of an older picture could block the port.
     - medium
     - ``mf_ready`` stays low until the first picture is started by its token; from then on entries are taken, held or discarded by their tag's distance from the head picture.
     - ``core_reset``
   * - S5
     - After ``rst_n`` alone the engine could restart at the next picture with the reset bases and stride and write grey over address 0.
     - high
     - ``CONTROL.ENABLE``, cleared by ``rst_n``: until it is set every token is dropped and no frame-store transfer is issued.
     - ``core_reset``
   * - F1
     - The port logic stood far from its pins although the plan puts it there: in route-8 the token registers were 1.98 mm from the ``tok_`` pins, the register port 1.0 mm from ``cfg_``, the release registers up to 2.7 mm from ``rel_`` and scan chain ends up to 3.9 mm from their pins, and no run measured it.
     - medium
     - Port registers kept in strips along the core edge by their pins, the release unit at the east edge, scan chains opening and closing at the west edge, pins placed again after the last global placement; the tracker stays near the middle for its connections, with the measured reason in the specification.
     - ``make port-distance`` (route-11: every group within 155 um, wire delay at most 0.008 ns)
   * - F2
     - The plan puts the grid on Metal5 and TopMetal1, but route-8 had Metal5 straps over the SRAMs only. Straps across the cell rows had stopped the grid generator on unrepaired Metal1 channels.
     - low
     - Metal5 straps 1.0 um wide halfway between rails across the cell rows, joining the TopMetal1 straps. The cause of the stop was a strap over or near a rail, which blocks that rail's stacked vias to TopMetal1.
     - route-10 and route-11 sign-off (grid, IR, DRC); ``make current-density``
   * - F3
     - Four mutants survived (extrapolator in-flight flag, tracker head-slot flag, map mark-index enable, register port held-address enable), argued unobservable but not proved.
     - low
     - No design change. 27 is proved equal at the tracker's ports with no assumption; 102 and 90 are proved equal under the interface's rules by an unbounded model check (90's rule that the datapath never waits for the map is argued and monitored in every bench run, not proved); 23 is not equal, since it shifts cycles that the documents leave free, and stays a survivor.
     - ``make mutant-proofs`` and ``mutant-runs`` (in CI), ``runs/mutant_proofs.rst``
   * - F4
     - Fast-corner hold in route-8 was +0.035 ns against 40 ps of uncertainty on an SRAM input, and the ECO revision raises the uncertainty to 60 ps. route-9 then missed hold by 1.4 ps on bank 4's ``A_DIN[17]``, 0.10 ns below the flow's global-route estimate.
     - medium
     - Hold margin of the flow raised to 0.14 ns; the ECO forecast is counted by class (SRAM inputs, port outputs, other) at every corner with the ECO revision's limits.
     - ``make eco-forecast``; route-10 and route-11 sign-off; ECO sign-off on route-11
   * - H1
     - The kit's extra rule set last ran on route-3, before the Metal5 straps across the rows, the port strips and the new pin placement. No delivered GDS had been checked with the whole deck, since both sign-off configurations left the extra rules out.
     - medium
     - Both configurations run the extra rules on every whole sign-off, so ``make signoff`` includes them. Working runs leave the drc check out (``make signoff-work``, ``signoff-work-eco``).
     - drc with the extra rules on route-11 and eco-route11; release 1.0.1 (``runs/release_1_0_1.rst``)
   * - H2
     - The views were built but not kept, so no run compared them with the layout and the sign-off's ``rebuilt`` check had nothing to judge.
     - low
     - The text views of each revision are committed in ``views/base`` and ``views/eco``, each headed with its make target, layout run and DEF checksum. Both configurations compare them with the views just built. The GDS, netlist and SPEF checksums are kept in ``runs/handoff.sha256``.
     - ``rebuilt`` in both sign-offs of release 1.0.1
   * - H3
     - Nothing showed that the Liberty model gives the chip the block's boundary timing. The mode SDCs count the port budgets from a register clock pin that a model doesn't have, and the model is written without on-chip variation. Nothing held the LEF abstract to the final DEF either.
     - medium
     - A wrapper around each corner's model is timed with the functional SDC, with each budget moved by the reference pin's arrival and the block's derates applied, and each port's slack is held to flat timing within 5 ps. The integration notes give the arrivals, the derates, the model's pessimism at the outputs and what it can't carry. The abstract is held to the DEF pin by pin.
     - ``make model-check``, ``model-check-eco``, ``model-check-test``; ``make abstract-check``, ``abstract-check-eco``, ``abstract-check-test``
   * - H4
     - The SRAMs' BIST ports are tied off, so the block has no memory test access, and the documents did not say how much logic lies between the macros and the scan flops. The delivered repository named release 1.0 by a tag that it did not hold.
     - low
     - The README's open items and the integration notes state that the block has no memory test access and give the cones around the macros in cells, counted on the final netlist. Releases are named by their commit in the README and in the release records.
     - ``make memory-cones``, ``memory-cones-eco``, ``memory-cones-test``
   * - T1
     - In test mode every SRAM's ``A_MEN`` comes from functional flops in the scan chains, so all twelve macros read or write at random on every shift cycle and at capture. Their access power adds to the shift power of every flop, random data is written, and no scan test gains from it.
     - medium
     - Functional-ECO revision: each wrapper drives ``A_MEN`` from ``enable & ~test_mode``, made by an ECO on the ECO revision's routed layout. The released revisions are kept as they are.
     - ``make memory-off-check-feco`` (no macro enabled in shift or capture) and ``memory-off-check-test`` (the ECO revision's netlist fails it); ``make shift-power``; whole sign-off of the revision
   * - K1
     - Changing ``rtl/`` restarts the base's synthesis, so the frozen and hand-off checksums of release 1.0.1 fail and the ECO revision built on it changes. The sign-off's logic comparison holds ``scan_en`` and ``test_mode`` low, so the released netlists would still pass against the new RTL, and the mutant stand-ins lack the new port.
     - high
     - ``rtl/`` and ``design.json`` keep the released sources. The changed modules are complete files in ``eco/rtl/`` named by the revision's own design file ``eco/design.json``. The released sources are held to ``runs/released_sources.sha256``.
     - ``make released-check`` and ``released-check-test`` in CI; ``make freeze-check`` and ``handoff-check`` on a clean build, and the released revisions' whole sign-offs, in the release 1.1 run
   * - K2
     - A check that no macro is enabled, added to the shared shift bench, fails on the base netlist in CI and on the ECO netlist in ``make signoff``.
     - high
     - The released benches and targets stay as they are. The new revision has its own shift bench and target, and the ECO revision's netlist is that check's expected-failure case.
     - CI and the release 1.1 run passing with ``memory-off-check-test`` failing on the ECO netlist
   * - K3
     - One gate per macro on the enable net can't match an RTL that gates all three enables, since ``A_WEN`` and ``A_REN`` are separate nets, and every comparison held ``scan_en`` low, under which the old and new RTL are equal.
     - medium-high
     - Only ``A_MEN`` is gated, since the macro takes no access with ``A_MEN`` low. Proofs on the final netlist with ``test_mode`` free and high.
     - ``make feco-proofs`` (RTL with only ``scan_en`` held low; ECO netlist with ``test_mode`` low; ``test_mode`` high with every ``A_MEN`` low) and ``feco-proofs-test``
   * - K4
     - Gating with ``scan_en`` adds an untimed path at every change between shift and capture: both mode constraints hold ``scan_en`` constant, its pin is on the west edge up to 4 mm from the east macros, and ``A_MEN`` needs up to 0.5 ns of setup and hold at the slow corner. Capture cycles would still write random data.
     - medium
     - Gate with ``test_mode``, which is held for a whole test and needs no new timing.
     - Shift and capture cycle counts of ``make memory-off-check-feco``; whole sign-off of the revision in both modes
   * - L1
     - ``signoff run --release`` was not run for release 1.1, so the release bars of the functional-ECO revision were never judged.
     - medium
     - Every release run makes ``signoff run --release`` on every revision.
     - ``make signoff`` of release 1.2 (``runs/release_1_2.rst``): ``signoff run --release`` on all four revisions, each SIGNOFF PASS, and the drc check with the kit's extra rules, which a release run of this size leaves out, on the same GDS (``make signoff-extra-rules``)
   * - L2
     - The functional-ECO revision's row in ``runs/signoff.csv`` came from a working run without drc, so later runs were compared with figures from a run that left a check out.
     - medium
     - The row is written by a whole run with ``--record``.
     - Whole run of ``signoff/slice_conceal_feco.toml`` with ``--record``, and the record check passing on the next whole run
   * - L3
     - Survivors 23, 27, 90 and 102 of the functional-ECO draw were proved on the base's sources only.
     - medium
     - Each proof and run is made again on the sources of every revision whose draw leaves it.
     - ``make feco-mutants-released`` (functional ECO); ``make lp-mutants`` (derivative)
   * - L4
     - Survivor 19 is caught only by a run that reaches inside the design, and its functional-mode equality was argued.
     - medium
     - Prove it with ``test_mode`` held low, with each macro's output register modelled.
     - ``make feco-mutant-store-read`` and ``feco-mutant-store-read-test``
   * - M1
     - A new clock gate keeps its registers from being reset. The testbench holds ``rst_n`` low from time zero with no falling edge and ``reset_sync`` can start low, so an asynchronous-reset register takes its reset at a clock edge. A skid flag behind a gate that is shut in reset leaves ``in_ready`` low and the run hangs.
     - high
     - Every new gate opens while its domain's reset is asserted (``enable || !rst_n``) and gates data registers only, never valid, ready or skid flags.
     - ``make lp-reset-check-final`` (each reset alone in mid-traffic and a case run, from random flop values with both resets low from time zero, on the derivative's final netlist) and ``lp-reset-check-test``
   * - M2
     - Reusing the extrapolator's held words in place of a read frees the bank for a waiting motion-field write, which moves ``mf_ready``, and a neighbour judged by position alone can take another picture's words.
     - high
     - No memory access is removed, added or moved. The derivative only gates clocks and holds buses between accesses.
     - ``make lp-compare`` (every output and every macro access compared with the functional ECO in all 15 bench runs) and ``lp-compare-test``; ``make lp-port-compare``
   * - M3
     - A new netlist with the flow's pin placement and free macros can't meet frozen pins, and moved macros could cover the ``mf_`` and ``fs_`` openings.
     - high
     - The functional ECO's pins are read from its DEF as fixed before placement, pin placement is skipped, the macros keep that revision's places, and each chain ends at the flop nearest its fixed pin.
     - ``[frozen]`` ports, pins, pin order and outline in the derivative's whole sign-off; ``make lef-check-lp`` and ``lef-check-lp-test``
   * - M4
     - Buffer removal and tree depth judged by slew and hold alone break the fanout limit of 8, the buffer at each port and the fanout trees of ``fs_rvalid`` and ``fs_wready``, and sizing to bare limits on the flow's timing misses sign-off.
     - medium-high
     - The downsizing stage keeps slew 10% under 1.0 ns, hold 20 ps over the 60 ps uncertainty, capacitance, fanout 8 on clock nets too and the port buffers, on the sign-off's extraction, and leaves the two fanout trees alone.
     - The derivative's whole sign-off (``slack``, ``electrical``, ``clocks``)
   * - M5
     - Clock, sizing and pin changes in the base's flow files would change route-11, eco-route11 and feco-route11, and ``released-check`` covered only RTL, design files and benches.
     - high
     - The derivative's flow is a variant of its own (``flow/lp``, ``lp/layout.mk``, build folders of its own). The released checksums cover every flow, constraint and tool file that builds the released revisions.
     - ``make released-check`` and ``released-check-test`` in CI; ``make freeze-check`` and ``handoff-check`` in the release run
   * - B1
     - No revision has memory test access: the twelve SRAMs' BIST ports are tied off and scan reaches them only through 2,591 cells of input and output cones, so a chip built with any revision can't screen a memory defect.
     - high
     - The memory BIST derivative ``slice_conceal_bist``: March C- on two backgrounds and a bit-mask element on all twelve macros, run from the register port, in place of the low-power derivative.
     - ``make bist-fault-runs`` (five fault kinds in a macro of each size, each named with its macro, element and address); the derivative's main testbench; ``make bist-gate-test`` on the final netlist
   * - N1
     - The low-power derivative's shift-mode setup slack fell from +1.914 to +0.785 ns at slow, its worst path was not read, and its ``clk_cfg`` insertion rose from 0.39 to 0.76 ns.
     - medium
     - Read the worst shift paths and both clocks' insertion. The shift slack is set by the ``rst_n`` recovery bound of 8.333 ns from the pin, which in test mode bypasses the reset synchronizer and reaches every flop through about 25 repair buffers (6.9 ns in lp-route7, 4.9 ns in feco-route11); the ``clk_cfg`` insertion by the register port's new clock gate with two buffer levels behind it. Neither misses a limit, so the tree is left as built.
     - ``make shift-paths-lp``, ``shift-paths-feco`` and ``shift-paths-bist`` (worst paths of both modes and each clock's insertion at slow); the record of the memory BIST derivative
   * - N2
     - Four of the low-power derivative's changed units were not proved: the fetch unit and the extrapolator ended unequal at outputs held between uses, the map and the datapath undecided.
     - medium
     - Prove after reset in the equivalence check's replace mode, with held outputs shown only while their consumer takes them. The fetch unit (7.7 s) and the datapath at eight lanes (77 s) are proved; the extrapolator and the map stay undecided at 1,200 s and remain listed.
     - ``make lp-proofs-held-proved``, ``lp-proofs-held`` (fails, listing the two undecided units) and ``lp-proofs-held-test``
   * - N3
     - The low-power derivative's shift power was not measured; its gates open with ``scan_en``.
     - medium
     - Measure it from its memory-off run's activity: 26.10 mW at typical, against the functional ECO's 26.61 mW.
     - ``make shift-power-lp``; ``shift-power-bist`` for the memory BIST derivative
   * - N4
     - The downsizing stage swapped about 1,300 cells for about 0.01 mW, each swap a new slew and hold case.
     - low
     - The memory BIST derivative has no downsizing stage: on lp-route5 it saved 0.009 mW and cost 0.234 ns of setup. A scripted ECO stage on the sign-off's extraction repairs only what misses.
     - ``bist/layout.mk`` (the decision and its figures); ``make bist-eco-test``
   * - N5
     - CI time rose from 903 to 1,550 s and the cause was not read.
     - low
     - ``make test`` prints each group's time. The low-power derivative's group (389 s) and the mutant group (786 s) were the largest in a run on a loaded machine; the groups now run in three lanes side by side.
     - The CI log of each landing (``make test: GROUP took N s``); the release 1.3 record (alone on the machine: 1,278 s on commit 39bbb53, lanes 1,243, 1,159 and 1,265 s; 1,118 s on commit 38d153e)
   * - P1
     - Test reads never reach the register that the comparison uses: the store's ``bank_data`` and the map's read word load only on functional reads, behind gates opened by the same signal, and synthesis kept only 432 of the 512 ``bank_data`` bits, so every fail bit would set on good macros.
     - high
     - The read-data registers and their gates also load while the collar's ``A_BIST_EN`` is high; the ten bit positions of each bank word that no unit reads get registers of their own, which load only in a test.
     - The clean self-test run on all twelve macros in the main testbench (``+bist=pass``), in ``make bist-fault-runs`` and at gate level (``make bist-gate-test``); the fault ``bank3_coupling_flip``, which fails on bit 63, a bit that no unit reads
   * - P2
     - No run that the release counts starts a test: the release bars count only the main bench, whose twelve runs are used, so every mutant in the controller, comparison or status survives.
     - high
     - A main bench of the derivative's own that keeps every check of the locked main bench and adds the self-test runs within twelve, with the inverted expected data on each macro so that each fail path shows on good memories.
     - The derivative's coverage and mutants in the sign-off (lines 99.5%, branches 96.7%, 2 of 30 and 4 of 20 survivors at the first landing); its release 1.3 run (``runs/release_1_3.rst``: 28 of 30 and 17 of 20 caught, within the release bars)
   * - P3
     - A derivative marker in ``STATUS`` fails the register test, which requires ``STATUS`` to read 0 after ``rst_n``, after an all-ones write and before the first picture.
     - high
     - ``ID`` and ``STATUS`` read as in the low-power derivative; the marker is the constant field [31:24] = 0xB1 of ``BIST_STATUS``.
     - The locked bench's register and reset runs on the derivative (``make bist-compare``, 15 runs equal to the low-power derivative); ``bist-compare-test`` finds the marker put into ``STATUS``
   * - P4
     - Ending a test with a partial clear leaves stale state: the tracker's stored display-start pulses would declare rows missing at once on the next picture.
     - medium-high
     - From its start the test holds the engine until the next ``rst_n``, which clears the whole ``clk`` domain; writes to ``CONTROL`` are ignored meanwhile.
     - Main testbench runs ``+bist=pass`` and ``+bist=core_reset`` (traffic after the ``rst_n`` that ends the hold, ``ENABLE`` writes ignored while held)
   * - Q3
     - Two of the memory BIST derivative's surviving mutants, 102 (the map's ``window_valid`` stuck at 1) and 111 (an inverted reset in map collar 2's clock-gate enable), were neither caught nor proved, and 27, 32 and 106 were proved or run on the low-power derivative's design only.
     - medium
     - No design change. Each proof and run is made on the files that ``bist/design.json`` names and on the derivative's own main testbench: 102 proved with no assumption, 111 proved at the controller's outputs and the macro's pins and caught by a collar monitor, 27 and 106 proved under their input rules, 32 shown not equal and left a survivor.
     - ``make bist-mutants`` and ``bist-mutants-test``, ``runs/mutant_proofs.rst``
   * - Q4
     - The macro's Liberty has no check on ``A_BIST_EN``, and nothing asserted the free cycle around it that the design rests on, so a controller that changed it next to an access would pass every run.
     - medium
     - A check bound into both SRAM wrappers fails a run with ``A_MEN`` or ``A_BIST_MEN`` high at the edge that changes ``A_BIST_EN`` or at the edge before or after it. It is compiled into every run of the derivative's benches that the project makes. Changes between edges (``rst_n``, ``test_mode``) are counted, not judged.
     - ``make bist-free-cycle`` and ``bist-free-cycle-test`` (a controller that raises ``A_BIST_EN`` with the first access); ``bist-compare``, ``bist-fault-runs``
   * - U1
     - No revision has a spare cell, so any functional change after the base masks are made needs a new mask set.
     - high
     - The spare-cell revision ``slice_conceal_spare``: 29 clusters of a fixed mix over the control units and 12 hold groups in the macros' register strips, fixed before detailed placement and tied in their clusters, and a marker drawn from tie cells that metal selects.
     - ``make spare-reach`` and ``spare-reach-test``, ``spare-cells-check`` and ``spare-cells-check-test``, ``spare-compare``; the revision's whole sign-off
   * - U2
     - Software can measure the largest vector latency only from the last ``rst_n``, so a window of its choice needs a reset of the engine.
     - medium
     - ``VECTOR_LATENCY_MAX`` cleared by a write, a latency counted in the same cycle kept, and the marker 0xB2, made by a metal-only ECO on the spare-cell revision (``slice_conceal_meco``).
     - The metal-only revision's main testbench (``+clear=traffic``, ``+clear=resets``, ``+clear=sweep``), which fails on the spare-cell revision's RTL; its whole sign-off
   * - Q1
     - On bist-route7's worst path the flow's extraction read +0.672 ns and the sign-off +0.279 ns, and neither the 0.39 ns nor the same fall from bist-route6 was explained, so the flow closed to the wrong aim.
     - medium
     - The two timers are compared on the twenty worst paths of the spare-cell revision, with cell and wire delays, derates, common-path credit and the long nets' parasitics, the cause named and the flow's closure aim set from the measured offset.
     - The correlation table in ``runs/spare_route.rst``
   * - Q2
     - The frame-store handshake registers were meant to stand beside their pins, yet the ``fs_wready`` register landed 503.9 um away, and only wire delay was judged.
     - medium
     - The handshake registers are moved beside their pins before detailed placement, and judged by distance; only ``fs_rvalid``, which loads a whole bus's skid registers, keeps the wire-delay rule.
     - ``make port-distance-spare`` and ``port-distance-meco``, which fail on ``fs_wready`` alone: it loads the whole write bus's registers too, so no placement meets the distance (README, Open items)
   * - Q5
     - ``rst_cfg_n`` alone in mid-test was run at RTL only.
     - low
     - ``rst_cfg_n`` alone in the middle of a self-test is added to the gate-level reset bench.
     - ``make spare-reset-check-final`` and ``meco-reset-check-final``
   * - Q6
     - The controller's nets to the far repeaters left routing over 1.0 ns of slew in every run and only the ECO stage brought them under it. Placement repair had buffered them, but put the buffers into the controller's register group, and legalization pulled them back into its box.
     - medium
     - Repair cells leave the register groups before detailed placement, and the nets' slew is reported after placement, after global route and on the final extraction.
     - ``3_place_far_nets.txt``, ``5_global_route_far_nets.txt`` and ``make spare-far-nets`` (``runs/spare_route.rst``)
   * - Q7
     - The self-test's power was counted with 48% of the nets unknown.
     - low
     - A gate-level self-test run from a defined state, with the share of unknown nets stated.
     - ``make spare-self-test-power``
   * - V1
     - An antenna miss has no legal fix in a metal-only stage: a new diode breaks the goal of no added cell, a refill breaks the kept base layers, and the planned mix had no diode.
     - high
     - Diodes among the spares; the stage repairs antennas only with a spare diode, a spare buffer or a layer change, never touches fillers, and writes no result before its antenna check passes.
     - The metal-only revision's antenna, routing and frozen checks in its whole sign-off; the stage's antenna report
   * - V2
     - Routing a patch moves other nets, the clock trunks among them, and the kept clock tree holds cells, places and sinks, not wires; with hold at +0.032 ns at fast the only repair left is a spare delay cell, and the plan had none where hold binds.
     - high
     - Only the patch's nets are routed, every other net held as fixed shapes; delay cells and buffers among the spares in each macro's register strip; hold checked on the stage's own extraction and repaired with spare delay cells.
     - The sign-off's count of nets routed again against the patch's; hold at every corner in the metal-only revision's sign-off
   * - V3
     - Spare flops with a tied clock can't take a metal-only register-bit change: using one adds a clock-tree sink, on a leaf net it draws clock power every cycle, and out of the chains it is a non-scan flop.
     - high
     - Scan flops in the chains with data tied, clocked through a spare clock gate of their cluster whose enable is the flop's own output, low from its first clock edge, and which opens on ``scan_en``.
     - ``make scan-check-spare``; the workload power in the spare-cell revision's sign-off; the kept clock tree in the metal-only revision's
   * - V4
     - A release run that leaves out the released revisions' sign-offs signs off nothing, and from release 1.3's group times two more whole sign-offs and a second extra-rule run bring it to 5 to 5.5 hours.
     - high
     - All seven whole sign-offs in the one run, each extra-rule run started as soon as its GDS exists, on a schedule planned from the measured group times and started at the beginning of a session.
     - The release 1.4 record
