Low-power derivative (lp-route1 to lp-route7)
=============================================

The derivative ``slice_conceal_lp`` is a new layout of the functional-ECO revision's function with clock gates on the holding register banks, held to the final limits from its first run and to the functional-ECO revision's pins and outline. Each run below was built by ``make lp-final`` (``flow/lp``, ``lp/layout.mk``) from a clean derivative build folder; the released revisions were not rebuilt. The final layout is lp-route7, built at the default 5 threads (lp-route6 gave the same DEF at 5 and 8 threads).

.. image:: lp_layout.png
   :alt: routed layout of lp-route7

The picture is lp-route7's final layout, written by ``make lp-pictures``.

Power before changing anything
------------------------------

``make power-table-feco`` on the functional-ECO revision's whole sign-off run of December 23 (``signoff run signoff/slice_conceal_feco.toml --record``, SIGNOFF PASS) gave the sign-off's own figures to the last digit:

.. list-table:: Functional-ECO revision, workload at typical
   :header-rows: 1

   * - Class
     - Instances
     - mW
   * - clock network
     - 2,059
     - 16.326
   * - sequential
     - 9,073
     - 34.997
   * - combinational
     - 223,203
     - 4.462
   * - macro
     - 12
     - 0.090
   * - total
     - 234,347
     - 55.874

By unit, the clock tree took 16.24 mW, the datapath 16.21, the store 6.62, the extrapolator 5.97, the map 4.39 and the tracker 4.19. 8,720 ``sg13g2_sdfrbpq_1`` took 33.4 mW. About 2,050 flops behind the 21 existing gates drew almost nothing, and the others 4 to 5 uW each whatever their data did. 421 banks (6,783 flops, 33.2 mW) had no gate, and 365 of them (5,396 flops, 25.3 mW) loaded a new value in under 5% of the workload's cycles. The five largest::

    bank                                    flops      mW uW/flop   load  Q/cyc  clock gate
    store.bank_data[]                         432   2.030    4.70 0.0234 0.0028  none
    store.port_entry[][]                      256   1.173    4.58 0.0159 0.0008  none
    map.written[]                             230   1.170    5.09 0.0026 0.0000  none
    datapath.fetch.data_port.out_data[]       131   1.063    8.11 0.8420 0.4183  none
    extrapolator.neighbour[][][]              243   0.996    4.10 0.0208 0.0029  none

Measures, expected and measured
-------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected before making it
     - Measured
   * - Clock gates on 5,805 flops (77 gates), map address held between fetches
     - about 26 mW of flop clock power, less 0.3 mW for the gates (flops x uW per flop x (1 - load share) from the table)
     - with the new tree, lp-route4 against the functional ECO: sequential 35.00 to 11.02 mW, clock network 16.33 to 4.67 mW, total 55.87 to 20.42 mW (sign-off of lp-route4, timing, layout and power groups)
   * - Clock tree from the sinks (fanout 8, 150 ps), no trunk
     - fewer buffers than the 2,006 of the functional ECO, whose trunk and feed buffers add levels
     - on the functional-ECO RTL (lp-route2) 1,559 clk buffers and 9 levels against 2,006 and 12, skew 0.165 against 0.367 ns at slow; clock power 12.8 against 17.5 mW at default activity (not the workload)
   * - Leaf clusters up to 200 um, hold margin 0.12 ns (lp-route6)
     - fewer part-filled leaves (1,477 against 1,168 at the minimum) and about a third of the 3,535 hold buffers
     - 1,713 clk buffers and 8 levels against 1,805 and 10; 1,240 hold buffers (1.23% of cell area) against 3,535 (3.17%)
   * - Downsizing after routing, clock tree left as built
     - small: combinational power is 4.6 mW, much of it in wires, and the clock tree is excluded
     - 1,394 cells swapped on lp-route5, 20.420 to 20.411 mW in sign-off; on the functional-ECO revision, clock tree included, the same stage took 55.87 to 49.23 mW (its own estimate)

The clock gates and the tree were measured together on the derivative, since the tree of a design with 98 gates can't be built without them. The tree alone was measured on the functional-ECO RTL.

Runs
----

.. list-table:: Figures at global route (flow) and after routing (sign-off where run)
   :header-rows: 1

   * - Run
     - RTL, change
     - Cells at global route, utilization
     - WNS slow / hold fast at global route (ns)
     - After routing, setup slow / hold fast (ns)
     - clk buffers, levels
     - Hold buffers
   * - lp-route1
     - functional-ECO RTL, the libraries' 84 ps slew aim
     - 66,171, 53.6%
     - +0.715 / +0.180
     - +0.709 / +0.143 (flow)
     - 2,536
     - 2.93%
   * - lp-route2
     - functional-ECO RTL, 150 ps aim, 120 um clusters
     - 64,442, 53.2%
     - +0.718 / +0.180
     - +0.710 / +0.150 (flow)
     - 1,559, 9
     - 2.46%
   * - lp-route3
     - derivative RTL (98 gates)
     - 66,039, 53.5%
     - +0.612 / +0.180
     - +0.530 / +0.128 (sign-off); worst slew 0.916 ns
     - 1,797
     - 3.32%
   * - lp-route4
     - slew margin 15% in repair
     - 66,040, 53.5%
     - +0.584 / +0.180
     - +0.644 / +0.116 (sign-off); worst slew 0.807 ns
     - 1,805, 10
     - 3.17%
   * - lp-route5
     - lp-route4 with the downsizing stage
     - as lp-route4
     - as lp-route4
     - +0.410 / +0.107 (sign-off, every check but drc)
     - 1,805, 10
     - 3.13%
   * - lp-route6
     - leaf clusters up to 200 um, hold margin 0.12 ns, downsizing
     - 63,805, 53.1%
     - +0.594 / +0.120
     - +0.411 / +0.077 (whole sign-off, below)
     - 1,713, 8
     - 1.23%
   * - lp-route7
     - lp-route6 with each clock pin's first buffer beside the pin
     - as lp-route6
     - as lp-route6
     - +0.377 / +0.060 (sign-off, every check but drc)
     - 1,713, 8
     - 1.21% (1,209, ``make check-route-lp``)

Every run had no detailed-route violation and a global-route overflow of at most 1 to 3 gcell edges in its last pass, each with free tracks, as in the base. The first downsizing trial on lp-route5 took setup at slow from 0.630 to 0.010 ns when it also sized the clock tree (969 clock ``buf_2`` to ``buf_1``), and its second trial, with the tree left alone, ended at -0.011 ns and 1.097 ns of slew on a net between two swapped inverters. Both were refused by the stage's own final check. The stage then left the tree alone and kept more margin in its trials (0.45 ns of setup, 0.7 ns of slew, 0.5 ns at a swapped cell's output), and passed. It also failed once on fill: the router's antenna repair had put diodes where the input's fillers stood, so the gaps are now filled anew.

Clock tree
----------

.. list-table:: ``make lp-clock-tree-feco`` and ``lp-clock-tree``, slow corner
   :header-rows: 1

   * - Layout
     - clk buffers
     - Levels (buffers per level)
     - Gates
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Clock slew at registers, typical
   * - functional ECO (feco-route11)
     - 2,006
     - 12 (1/1/2/2/6/12/43/110/461/728/494/146)
     - 21
     - 1.310 / 1.497 / 1.677
     - 0.367
     - 58 ps
   * - lp-route6
     - 1,713
     - 8 (1/3/4/11/29/89/341/1,235)
     - 96
     - 1.526 / 1.667 / 1.776
     - 0.251
     - 97 ps
   * - lp-route7
     - 1,713
     - 8 (1/3/4/11/29/89/341/1,235)
     - 96
     - 1.418 / 1.568 / 1.671
     - 0.253
     - 97 ps

The plan of levels from the sinks (``4_clock_plan.txt``) asks for at least 1,293 buffers. Of the 446 more, 86 are in the root tree, for registers spread thinly over the strip, SRAM clock pins and padding of the shallow branches, and 47 each under the two gates of 768 registers, where the builder's 150 ps aim binds at the slow corner (about 98 ps at typical). A tighter tree (slew aim 0.18 ns, skew bound 0.25 ns) had 1,633 buffers at global route but failed the transition limit on three data pins after routing (1.058 ns) and lost 0.1 ns of setup, so it was not taken.

Whole sign-off of lp-route6 and the clock pins
----------------------------------------------

``signoff run signoff/slice_conceal_lp.toml -j 8 --record`` on lp-route6 (December 23, with the extra design rules, drc 3,809 s) ended in **SIGNOFF PASS**, 31 checks passed: setup +0.411 ns at slow, hold +0.077 ns at fast, workload power 20.204 mW (55.874 mW in the functional-ECO revision), conceal cycles 56.81, vector latency 12, map rate 4. Its figures are the derivative's rows in ``runs/signoff.csv``. The project's own checks on lp-route6 passed (outline, routed layout, scan flush, reset from unknown, 36 gate-level reset runs from a start with both resets low, memory-off, port distances at most 147.5 um and 0.007 ns, abstract, memory cones, LEF boundary, port and macro comparison in 15 runs, 7 unit proofs, ``lp-mutants`` 11 passed and ``lp-mutants-test``), except ``make model-check-lp``: at every ``clk`` port the model's slack was about 7 ps off flat timing (tolerance 5 ps). The tree builder had put the root buffer 590 um from the ``clk`` pin, so the pin drove 69 fF through 302 ohm, which a Liberty pin can carry only as a capacitance, and the chip would have timed the block's clock 7 ps late. The idle power (``make idle-power-feco``, ``idle-power-lp``) fell from 34.20 to 7.34 mW.

lp-route7 puts each clock pin's first buffer beside the pin (``flow/lp/cts.tcl``). On it ``make model-check-lp`` passes within 2.7 ps, and the downsizing stage ended at setup +0.377 ns at slow and hold +0.060 ns at fast on the sign-off's extraction. Its views are the committed ones. The whole sign-off and the own checks have not yet been run on lp-route7, and ``runs/signoff.csv`` still holds lp-route6's figures.

lp-route7
---------

lp-route7 puts each clock pin's first buffer beside the pin (``flow/lp/cts.tcl``). The root buffer of ``clk`` now stands at the pin, and the tree's insertion at slow fell by about 0.1 ns (1.418 to 1.671 ns, ``make lp-clock-tree``), with the same 1,713 buffers and 8 levels. ``make model-check-lp`` passes within 2.8 ps. ``signoff run signoff/slice_conceal_lp.toml -j 12 --only project,function,logic,layout,timing,lvs --record`` on lp-route7 (``build/signoff/lp7_record``, December 23) passed all 30 checks that it ran (drc not run, so SIGNOFF PARTIAL, no sign-off) and wrote the derivative's rows of ``runs/signoff.csv``:

.. list-table:: lp-route7, every sign-off check but drc
   :header-rows: 1

   * - Figure
     - Value
   * - Workload power at typical: total / clock / sequential / combinational / macro (mW)
     - 20.190 / 4.618 / 11.014 / 4.468 / 0.090
   * - Setup slack func, slow / typical / fast (ns)
     - +0.377 / +2.580 / +2.974
   * - Hold slack func, slow / typical / fast (ns)
     - +0.160 / +0.122 / +0.060
   * - Setup / hold slack shift, slow / fast (ns)
     - +0.785 / +0.096
   * - Clock skew / latency / port skew (ns), clock slew (ps)
     - 0.248 / 1.671 / 0.114, 94.7
   * - Placed cells, cell area, utilization
     - 63,772, 1.0553 mm2, 52.9%
   * - IR drop
     - 0.052%

Setup at slow is 34 ps less and hold at fast 17 ps less than on lp-route6; the worst paths of the two runs were not compared. The whole sign-off of lp-route7 with the extra design rules is part of the release 1.2 run.

The views of lp-route7 first committed were written from the unsized layout: the unsized stage writes the flow's final database and parasitics too, and when lp-route7 was routed again with the same result, the sized database came out unchanged, so the final stage was not run again and the flow's folder kept the unsized layout while ``build/lp/final`` held the sized one. The release run's clean build wrote other views from the same DEF, and its ``rebuilt`` check failed on all six. The final stage now keeps its own database, parasitics, SDC and ECO forecast in ``build/lp/final``, and the views, ``check-route-lp``, ``port-distance-lp``, ``model-check-lp``, ``lp-clock-tree`` and the idle power read them there. The views written from there equal the clean build's, and ``model-check-lp`` passes on them within 2.8 ps; the clock-tree figures above are from the sized layout.
