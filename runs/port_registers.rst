Port registers at their pins: bist-route10, spare-route4 and meco-stage4
=======================================================================

The port-distance check holds each port's farthest register within 250 um of its pin. On bist-route9, 19 of the memory BIST derivative's 328 frame-store ports failed it (``runs/make_signoff_1_4.rst``): ``fs_bvalid`` 864.9 um from ``response_taken`` and 18 ``fs_wdata`` bits 439.3 to 584.1 um from their output registers. The check had not run on the spare-cell revision, whose flow starts from the BIST flow's placement. On spare-route3 it failed on 17 ports (run here on December 26 before the mend, ``make port-distance-spare``): 12 ``fs_wdata`` bits 275.8 to 538.4 um, the write-response port's ``fs_bready``, ``fs_bresp[1:0]`` and ``fs_bvalid`` 693.3 to 760.5 um (its registers and clock gate), and ``fs_wready``.

Cause
-----

Each port's registers are kept in a port-register strip along the core's edge (``flow/port_regions.tcl``, 48 um deep). The strip bounds a register's distance from the edge, not its place along it. The south strip spans the whole opening between the north banks, and global placement put these registers at other bits' places in it: the register of ``fs_wdata[62]`` (pin at x = 2,548.3 um) at x = 1,964.6 um, and ``response_taken`` at 1,865.3 um against its pin's 2,724.0 um. On lp-route9, made by the same placement settings, the write-data registers stand beside their pins. Why the placer took another order in the BIST and spare-cell layouts was not analysed. The spare-cell flow already moved its five handshake registers to their pins, ``response_taken`` among them, but not the ports' other registers, so ``fs_bvalid`` still failed there on the write-response port's registers and clock gates.

Mend
----

``flow/bist/port_registers.tcl`` runs in the BIST flow's placement repair, after global placement and before detailed placement, and the spare-cell flow's placement repair now starts from the BIST one (``flow/bist/place_repair.tcl``). For each port it finds the registers whose D input, and the clock gates whose enable, the port reaches through at most 8 cells, and the registers whose output reaches the port. A cell that stands over 150 um (``BIST_PORT_REACH``) from a pin of its ports is moved to the middle of those pins, inside its strip, and the moved cells' nets are repaired for slew and capacitance again; detailed placement then legalizes them. 150 um leaves 100 um of the check's 250 um for legalization and repair. The bus enables ``fs_rvalid`` and ``fs_wready`` load the registers of a whole 128-bit bus and move nothing. A cell kept in a bank strip or the controller's box would stay; none was found. The low-power flow and its released files are not changed. The spare-cell revision's placement stamp now reads ``flow/bist/config.mk`` too, which its configuration includes.

Runs
----

``make views-bist``, ``views-spare`` and ``views-meco`` on commit b801275, one after the other at 8 threads: 175 s, 236 s and 164 s.

- bist-route10: 20 cells moved (18 ``fs_wdata`` output registers by 435.1 to 585.2 um, ``response_taken`` by 850.8 um, and the write-address port's output clock gate by 150.1 um), listed in the flow's ``3_port_registers.txt``. At placement the port-distance check, run on the placed DEF with placement estimates, passed (frame-store group's farthest register 154.7 um). The flow's estimates: setup -5.035 ns at slow after placement, on ``release_control.display_start_tag[1]`` to ``tracker.pulse_time``, where an ``sg13g2_inv_1`` of the placement repair drives 0.4 pF (this figure of bist-route9 was not kept, so the two were not compared); +0.709 ns and hold +0.120 ns at fast after global route with no overflow left, and no violation after detailed routing. The ECO stage repaired 2 misses.
- spare-route4: 23 cells moved (13 ``fs_wdata`` output registers by 227.7 to 523.2 um, and the write-response port's 7 registers and 2 clock gates and ``response_taken`` by 664.7 to 777.2 um), then the 5 handshake registers to their pins as before (4.4 to 74.8 um). 856 spare cells in 28 clusters and 12 hold groups, 11,038.8 um2, as in spare-route3.
- meco-stage4: the metal-only patch on spare-route4 used 57 spares and routed 135 nets again (56 and 131 on spare-route3).

Port distances
--------------

``make port-distance-bist`` passes on bist-route10 with the check and its limits unchanged::

    fs_      328     0  fs_awready         datapath.write.address_port.skid_data[24]$_DFFE_PP_/D  154.7 um  0.002 ns  fs_wready          0.034 ns
    6 passed, 0 failed

``make port-distance-spare`` on spare-route4 now fails on one port, ``fs_wready``, against 17 on spare-route3::

    FAIL: group fs_: fs_wready reaches datapath.write.data_port.skid_data[75]$_DFFE_PP_/D at 953.2 um, over 250 um (1 of 328 ports over a limit)

The spare-cell revision's check judges ``fs_wready`` by distance (``spare/own.mk``, review item Q2), where the other revisions judge it on wire delay alone as a bus enable. ``fs_wready`` loads all 128 ``fs_wdata`` output registers, whose pins span x = 1,814.9 to 2,725.0 um along the south edge, while its own pin stands at 1,811.0 um. A register within 250 um of the pin at 2,725.0 um is at least 663.9 um from ``fs_wready``'s pin, so no placement with these frozen pins meets the check for this port. Its wires are 0.029 ns at most, against 0.25 ns. This miss stays open.

Sign-off
--------

Whole sign-offs with the release bars, 5 threads each, side by side. The metal-only run was made again after a first one that had been started without the revision's synthesis (``make signoff-meco-run`` in place of ``signoff-meco``), whose size, equivalence and gate-level checks failed for want of that netlist:

::

    SIGNOFF PASS slice_conceal_bist: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS slice_conceal_meco: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed cells
     - Cell area (mm2)
     - Setup WNS slow (ns)
     - Hold fast (ns)
     - Workload power (mW)
   * - bist-route9
     - 69,771
     - 1.2135
     - +0.513
     - +0.034
     - 21.58
   * - bist-route10
     - 69,776
     - 1.2139
     - +0.580
     - +0.041
     - 21.32
   * - spare-route3
     - 71,340
     - 1.2316
     - +0.577
     - +0.061
     - 21.37
   * - spare-route4
     - 70,915
     - 1.2232
     - +0.700
     - +0.043
     - 21.47
   * - meco-stage3
     - 71,340
     - 1.2316
     - +0.584
     - +0.059
     - 21.38
   * - meco-stage4
     - 70,915
     - 1.2232
     - +0.623
     - +0.043
     - 21.48

The memory BIST derivative gains 0.067 ns of setup slack and draws 0.26 mW less; its power by class was not compared with bist-route9's. Its shift-mode setup slack at slow fell from +2.447 to +1.557 ns, on ``rst_n``'s bounded delay through its buffers to the store's ``read_done`` and ``unread_data`` registers (6.52 ns against the 8.333 ns bound); that fall was not analysed.

The spare-cell revision's power goal is the specification's "within 0.3 mW of the BIST derivative's", which its configuration held as 21.28 to 21.88 mW around bist-route9's 21.58 mW. It now holds 21.02 to 21.61 mW around bist-route10's 21.315 mW, rounded inwards. The first release run of spare-route4 above had the old goal; the run with ``--record`` had the new one and passed it, and the release run made again with it, at 4 threads, ended the same::

    SIGNOFF PASS slice_conceal_spare: 32 passed; not applicable: levels, faults

with the same figures and ``PASS  goals`` (``build/signoff/spare_release2``).

The rows of ``runs/signoff.csv`` for the three revisions were written by runs with ``--record`` and every group but drc (SIGNOFF PARTIAL, 30 passed each), on the same layouts and with the same figures as the release runs. The hand-off views were written again with the new run names in their headers, and ``make views-record`` wrote ``runs/handoff.sha256``: the base, ECO, functional-ECO and low-power views are unchanged, and ``make handoff-check`` passes on all 63.

Own checks of the spare-cell and metal-only revisions
-----------------------------------------------------

Run on spare-route4 and meco-stage4:

- ``make port-distance-spare`` and ``port-distance-meco``: fail on ``fs_wready`` alone, as above (953.2 um, wires 0.029 ns). The handshake registers stand 15.7 to 70.5 um from their pins on spare-route4, and 30.3 to 98.8 um on bist-route10, where the flow does not move them itself.
- ``make spare-reach``: passes, every control register within 229.9 um of a spare of each kind (227.7 um on spare-route3).
- ``make lef-check-spare``: passes. ``make lef-check-meco``: fails as on meco-stage3, since the supply pin ``VDD`` stands at another place in the file.
- ``make meco-eco-report``: 57 spares used (10 ``and2_1``, 7 ``buf_4``, 10 ``buf_8``, 3 ``inv_1``, 6 ``mux2_1``, 12 NAND and 9 NOR) and 135 nets routed again, every net of the patch routed and every other net's routing kept.
- ``make meco-base-layers``: passes, all 10 base layers below Metal1 equal to spare-route4's.

The other own checks of these two revisions (gate-level, reset, shift power, current density, memory-off, timing model, far-net slew and the metal-only revision's netlist proof) were not run on these layouts.


make signoff on a clean checkout
--------------------------------

A new clone of commit 9d94a82 (the flow change, the new views, checksums, sign-off records and ``signoff/pending``) with an empty build folder: the layouts were built in order (``make views``, ``views-eco``, ``views-feco``, ``feco-synth``, ``views-lp``, ``views-bist``, 701 s in all), and ``make signoff`` ran from 20:58:27 to 23:22:47 (8,660 s, status 1), beside the runs with ``--record`` above.

::

    SIGNOFF PASS slice_conceal: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS slice_conceal_lp: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slice_conceal_feco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slice_conceal_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS slice_conceal_bist: 31 passed; not applicable: lock, levels, faults

    PASS  drc          3 of 3 items passed, 3964 s

    own checks: 97 of 100 passed
    own checks failed: outline-eco outline-feco outline-lp

The clone stood outside the project's parent folder, where the locked limits are not, so the sign-off's lock check had nothing to compare (N/A); ``signoff lock`` in the project's own checkout passed (``LOCK PASS``, 0 of 38 locked files missing or changed). The figures equal those of the runs above and of December 25 for the other four: setup at slow +0.638, +0.638, +0.638, +0.408 and +0.580 ns, and workload power 59.12, 59.12, 59.13, 21.21 and 21.32 mW for the base, ECO, functional-ECO, low-power and memory BIST layouts. The kit's extra design rules found nothing on bist-route10's GDS. The mutant lane passed (``lp-mutants`` 11 of 11, ``feco-mutants-released`` 7 of 7, ``bist-mutants`` 9 of 9, each with its failing case).

All seven layouts came out with their recorded checksums: ``freeze-check`` passed, and ``handoff-check`` found all 63 views equal to ``runs/handoff.sha256``, the spare-cell and metal-only layouts built by it from the clean folder. The port distances passed on all five layouts of ``make signoff``, ``port-distance-bist`` among them. The three outline checks fail with the figures of December 26's run on 9dd83e4 (derived cores 1.7%, 1.7% and 1.8% wider and 1.7% taller than the frozen core) and stand in ``signoff/pending``.

CI on a clean clone of commit fa58691, with an empty ``HOME``, passed in 708 s while ``make signoff`` ran its mutant lane.

What was not run
----------------

- The kit's extra design rules on the GDS of spare-route4 and meco-stage4, and on the four other revisions' GDS of release 1.4.
- The spare-cell and metal-only revisions' gate-level, reset, shift-power, current-density, memory-off, timing-model and far-net checks and the metal-only netlist proof on these layouts.
- A comparison of bist-route10's placement-stage timing and its shift-mode reset path with bist-route9's, whose reports were not kept.
