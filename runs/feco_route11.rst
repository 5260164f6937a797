Functional ECO on the ECO revision (feco-route11)
=================================================

The functional ECO holds each SRAM macro off in test mode. Every A_MEN pin is driven by a new ``sg13g2_nor2b_1`` that computes ``enable & ~test_mode``, and test_mode reaches the twelve gates through a tree of ten ``sg13g2_buf_4``. The change is made on eco-route11's routed database with the ECO revision's limits (60 ps of hold uncertainty, 1.0 ns of maximum transition), not by a new synthesis. It was built with ``make feco`` (8 threads, 27 s) and checked with the targets listed below and the sign-off's timing and layout groups. The whole sign-off has not been run yet.

How the stage works
-------------------

The stage runs in the layout tool in the flow variant ``feco``, in one session:

- the macros are found by master (8 banks, 4 map macros) and each A_MEN pin's net by the timer;
- each gate takes the A_MEN pin alone off its enable net, whose other loads stay on it, and is put on the row beside the pin;
- the tree is planned from the pin positions: a root buffer beside ``load_slew25063``, the one buffer on the test_mode pin's net, drops to the middle line between the top and bottom rows of gates, and a trunk runs east and west along that line through one column buffer for each column of gates, with a repeater wherever two buffers lie over 700 um apart;
- the ECO's transition and hold repairs run with its margins (0.9 ns, 20 ps beyond the uncertainty), with the gates kept as they are;
- the new cells alone are legalized, every other cell LOCKED;
- the nets whose pins changed lose their wires and are routed again incrementally;
- the ECO revision's filler goes back where its sites are still free;
- the result is extracted again and must meet setup, hold and the transition limit at every corner, and every A_MEN pin its setup and hold.

The flow's final report and GDS steps then finish the revision, as they finish the ECO.

.. list-table:: Test_mode tree (``build/feco/2_tree.txt``)
   :header-rows: 1

   * - Buffer
     - Drives
     - Net (um, bounding box)
   * - root
     - middle
     - 414
   * - middle
     - column 2, east repeater
     - 1,254
   * - column 2 (x 1,191 um)
     - gates of bank 1 and bank 5, west repeater
     - 1,070
   * - west repeater
     - column 1
     - 396
   * - column 1 (x 396 um)
     - gates of bank 0 and bank 4
     - 675
   * - east repeater
     - column 3
     - 680
   * - column 3 (x 3,123 um)
     - gates of bank 2 and bank 6, column 4
     - 1,227
   * - column 4 (x 3,675 um)
     - gates of map 0 and map 2, column 5
     - 403
   * - column 5 (x 3,917 um)
     - gates of bank 3 and bank 7, column 6
     - 859
   * - column 6 (x 4,102 um)
     - gates of map 1 and map 3
     - 160

The middle line (y 546.21 um) lies in the map macros' pin channel, so the columns of the maps need no branch through a macro.

What went wrong on the way
--------------------------

The first run placed the gates on the row beside their pins, and legalization moved every gate 46 to 67 um away. Each macro's register strip is a fence, and the legalizer keeps every cell outside the strip's group out of it. Each gate now joins its macro's group, and the gates moved 3.8 um at most.

The first tree also took test_mode from the pin's own net. The abstract then differed from the ECO revision's in the antenna figures of pin test_mode::

    FAIL: pin test_mode differs at line 9501 after the header: 13 lines ['    ANTENNAGATEAREA 0.314600 LAYER Metal2 ;', ...

The root buffer now hangs on the output of ``load_slew25063``, so the pin's net keeps its wire and its one load, and ``make lef-check-feco`` finds the two abstracts equal apart from their header lines.

Result
------

.. list-table:: Changed cells (``make feco-changes``)
   :header-rows: 1

   * - Change
     - Cells
     - Share of the ECO revision's 62,134 standard cells
   * - added ``sg13g2_nor2b_1`` (``feco_men_gate_*``)
     - 12
     - 0.019%
   * - added ``sg13g2_buf_4`` (``feco_test_mode_buf_*``)
     - 10
     - 0.016%
   * - resized, removed
     - 0
     - 0

The repairs changed no cell, since no net was over 0.9 ns and no end under the hold margin. Legalization moved 11 of the new cells by 5.7 um at most and no cell of the ECO revision. The router rerouted 35 nets (the 22 new ones, the 12 enable nets and ``net24037``, the tap) and left no violation. 172,123 of the ECO revision's fillers went back, 40 were left out and 56 new ones fill the rest.

.. list-table:: Timing in the stage, flow constraints with REVISION=eco, corner capacitance, ns
   :header-rows: 1

   * - Corner
     - WNS ECO / feco
     - Hold ECO / feco
     - Largest transition ECO / feco
     - Largest transition on the new nets
   * - slow
     - 0.702 / 0.703
     - 0.130 / 0.130
     - 0.899 / 0.899
     - 0.386
   * - typ
     - 2.607 / 2.608
     - 0.069 / 0.069
     - 0.562 / 0.562
     - 0.227
   * - fast
     - 2.919 / 2.920
     - 0.027 / 0.027
     - 0.358 / 0.358
     - 0.134

TNS was 0 at every corner. The largest transitions were read in a session of each corner with the final database, the flow's SDC and the final extraction scaled as the stage scales it. They lie on nets of the ECO revision that the ECO left as they were.

.. list-table:: A_MEN pins in func mode (``make men-slack``), worst of the twelve, ns
   :header-rows: 1

   * - Corner
     - Setup ECO / feco
     - Largest setup loss
     - Hold ECO / feco
   * - slow
     - 1.254 / 1.153
     - 0.122
     - 0.372 / 0.453
   * - typ
     - 3.755 / 3.695
     - 0.069
     - 0.213 / 0.262
   * - fast
     - 5.239 / 5.200
     - 0.040
     - 0.117 / 0.150

The gate's delay costs setup and adds to hold at every pin. In shift mode case analysis holds every A_MEN pin of the functional ECO at 0, so no path is timed to it, where the ECO revision's pins toggle with 32.9 ns of setup slack or more. In the stage's own flow constraints the path from test_mode through the gates had at least 4.74 ns of slack against its bound of one clk period.

Checks
------

``make outline-feco check-route-feco port-distance-feco model-check-feco abstract-check-feco memory-cones-feco feco-changes lef-check-feco lef-check-feco-test men-slack men-slack-test`` all passed. Each macro's input cone now reaches the test_mode port, through its gate and 4 to 8 buffers. The final DEF and netlist were the same at 4 threads.

Sign-off's timing and layout groups
-----------------------------------

These ran with the functional ECO's sign-off configuration less its test-mode bench, as ``signoff run --only timing,layout -j 6`` (6 min 51 s). All 15 checks passed (``SIGNOFF PARTIAL``, the other groups not run).

.. list-table:: Sign-off slack, ns
   :header-rows: 1

   * - Corner
     - Setup func
     - Hold func (60 ps)
     - Setup shift
     - Hold shift
   * - slow
     - 0.711
     - 0.150
     - 1.914
     - 0.344
   * - typ
     - 2.593
     - 0.089
     - 4.404
     - 0.193
   * - fast
     - 2.906
     - 0.038
     - 5.802
     - 0.098

No pin was over its transition limit. The largest transition was 0.892 ns at slow (``_055294_/A1``, a net of the ECO revision), and 0.244 ns at typ and 0.153 ns at fast, both on a map macro's address pin against its own limit. The current density check, given this run's IR analysis, passed with at most 2.2 mA on a TopMetal1 strap (3.7% of the rating).

Not done
--------

- The whole sign-off of the functional ECO was not run, since its configuration still has an open value for the test-mode bench. ``make current-density-feco`` reads the IR analysis of that sign-off and fails until it exists.
- The scan and reset simulations and the equivalence proofs of this netlist were not run here.
- The views were not copied into ``views/``.
