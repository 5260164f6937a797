Spare-cell and metal-only revisions: first layouts
===================================================

The spare-cell revision's layout (spare-route1) is the BIST derivative's flow with the spare clusters, the handshake registers moved to their pins and the repair cells released from the register groups. The metal-only revision (meco-stage1) is the ECO stage on it. Each layout from floorplan to GDS takes about 8 minutes at 8 threads, and the metal-only stage about 4.

First working sign-offs
-----------------------

``signoff run --only project,function,logic,layout,lvs,timing`` ran on the layouts of commit 2133507 (before the fixes below). Both revisions passed every group but five:

::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 29 endpoints are unconstrained: datapath.fetch.row[2]$_DFFE_PP_/SCD, ...
    FAIL  gatesim      23 of 24 items passed
            fail final/test=case,case=tag_rules,seed=4,bist=test_mode: BENCH FAIL cycle 7356: scan_out is 100000000 in functional mode
    FAIL  goals        12 of 13 items passed
            fail power_mw/max: 21.671 (at most 21.23)
    ERROR rebuilt      (no committed views yet)
    ERROR record       (no row yet)

The logic group passed on the first layout with spares (structure, crossings, equivalence, rtl, frozen), as the plan asks. On the metal-only revision the frozen check passed with the base layers, clock tree, pins and outline kept, 0 cells added, removed, moved or resized, and ``nets_rerouted`` 130, equal to the patch's 130 nets (``make meco-eco-report`` counted the same). Setup there was +0.752 ns at slow and hold +0.006 ns at fast on the spare revision.

Causes and fixes:

- Unconstrained scan inputs. Each spare flop sits in front of a chain flop. Its clock gate's ``GATE`` was tied low, and the timer carries that constant through the gate whatever ``SCE`` is (``GCLK`` read 0 with ``SCE`` at 1), so the spare flops counted as unclocked in both modes. ``GATE`` now takes the flop's own output, which is low from the first edge on.
- ``scan_out`` in the test-mode run. The BIST derivative's main bench required ``scan_out`` low whenever ``rst_n`` was high, including the cycles in which it raises ``test_mode``. The netlist's chains reach ``scan_out`` then, as the interface note allows (functional mode is both ``scan_en`` and ``test_mode`` low), and chain 8 of this layout ended on a register that held 1. bist-route7 passed only because its chain 8 ended on a 0. The check now applies with ``test_mode`` low, in that bench and the metal-only one.
- Power 0.74 mW over the BIST derivative, all of it in the clock class (5.72 against 5.05 mW). The spare cells drew 0.05 mW (the clock pins of the 29 spare gates); the tree had 2,233 buffers against 2,029, with 340 leaf nets against 205 for the same sinks. A run with the spare gates off the tree gave 2,206, and a run without the release of the repair cells 1,963, so the tree builder's result moved with small placement changes rather than with the spares. The layout after the two fixes above has 2,027 clock buffers; its power is not yet measured by the sign-off.
- The tie nets first had their cells' names, which the sign-off's netlist reader refused; they are named apart.

Figures of the present layouts
------------------------------

From the flow's check on the sign-off's extraction (``eco.txt`` of each stage), on the layouts of commit e484dc5; no sign-off has run on them yet:

.. list-table::
   :header-rows: 1

   * - Figure
     - spare-route1
     - meco-stage1
   * - Setup slow / typical / fast
     - +0.415 / +2.583 / +2.979 ns
     - +0.415 / +2.583 / +2.979 ns
   * - Hold slow / typical / fast
     - +0.191 / +0.104 / +0.038 ns
     - +0.191 / +0.104 / +0.039 ns
   * - Slew misses at 1.0 ns
     - 0
     - 0
   * - Spare cells
     - 884 in 29 clusters and 12 hold groups, 11,403.5 um2
     - 55 used, 134 nets routed again, 2 spares passed by for pin access

- Spare reach: the worst register is 222 um from its nearest spare of a kind (limit 250), and with the release unit's cluster left out 106 registers are out of reach (``make spare-reach``, ``spare-reach-test``, earlier layout of this session).
- Handshake registers: ``write_beat_taken`` moved 440 um to the ``fs_wready`` pin, ``read_address_taken`` 86 um.
- Far controller nets: worst slew 0.523 ns after placement and 0.450 ns after global route (23 nets); the final figure from the sign-off's extraction (``make spare-far-nets``) was not run on this layout.
- The metal-only stage's first try left bank 4's ``A_DIN[30]`` at -0.004 ns of hold at fast, since the patch's wires slowed that macro's clock by 14 ps; the stage's hold round put a spare delay cell in front of the pin. On the present layouts no hold round was needed.

Not run yet
-----------

The whole sign-offs of both revisions on the present layouts, the extra-rule drc, the correlation of the flow's and the sign-off's timing on the twenty worst paths (review item Q1), the far-net slew on the final extraction, the port-distance check, and the release run.
