Port distances, supply current density and ECO forecast of route-8
===================================================================

route-8 is the signed-off layout (see :doc:`signoff_route8`). Three checks of our own were added for it and run on a copy of its build folder: the distance and wire delay from each port to the registers it meets, the current through the supply grid against the kit's ratings, and the ECO forecast split by endpoint class. The layout itself was not rebuilt. The sources now differ from those route-8 was built from (the constraints read ``REVISION`` since commit 309a2a0), so every target was run with make's ``-o`` on the final GDS and the placed DEF, which keeps make from redoing the layout::

    make -o build/layout/final/slice_conceal.gds -o build/layout/placed.def port-distance port-distance-placed port-distance-test
    make -o build/layout/final/slice_conceal.gds eco-forecast eco-forecast-test check-route
    make current-density current-density-test SIGNOFF_IR=build/signoff/slice_conceal/ir

``SIGNOFF_IR`` points at the folder of route-8's whole sign-off run. ``make signoff`` writes its runs to ``build/signoff/full``, which is the default.

Port distances
--------------

``make port-distance`` times the final database in a session of the slow corner with its extracted parasitics. For each port it takes every timed path from an input to the first register or SRAM pin, or from the last register to an output. It reports the Manhattan distance from the pin to the farthest such register and the sum of the net delays along each path. The wire delay counts only wire arcs, so the buffers that repair inserted on long nets keep it small. ``make port-distance-placed`` does the same on the placed DEF, with wires estimated from the placement (the platform's layer resistance and capacitance). The limits are 250 um and 0.25 ns (``PORT_DISTANCE`` and ``PORT_WIRE``).

.. list-table:: route-8, final layout, slow corner, extracted parasitics
   :header-rows: 1

   * - Group
     - Ports judged
     - Over a limit
     - Farthest port and register
     - Distance (um)
     - Its wires (ns)
     - Worst wires (ns)
   * - ``tok_``
     - 50
     - 50
     - ``tok_data[20]``, ``tracker.token[20]``
     - 1,976.1
     - 0.073
     - 0.073 (``tok_data[20]``)
   * - ``cfg_``
     - 83
     - 82
     - ``cfg_wdata[16]``, ``port.pin_write_data[16]``
     - 995.0
     - 0.020
     - 0.034 (``cfg_rdata[7]``)
   * - ``mf_``
     - 49
     - 25
     - ``mf_data[11]``, ``store.pin_data[11]``
     - 599.5
     - 0.008
     - 0.011 (``mf_ready``)
   * - ``fs_``
     - 328
     - 206
     - ``fs_arready``, ``datapath.fetch.address_port.skid_data[23]``
     - 1,082.6
     - 0.030
     - 0.036 (``fs_araddr[27]``)
   * - ``rel_``
     - 39
     - 39
     - ``rel_start_tag[1]``, ``release_control.display_start_tag[1]``
     - 2,724.2
     - 0.128
     - 0.128 (``rel_start_tag[1]``)
   * - ``scan_``
     - 18
     - 17
     - ``scan_out[7]``, ``store.bank_data[194]``
     - 3,870.4
     - 0.140
     - 0.140 (``scan_out[7]``)

Every group fails on distance, and 419 of the 567 judged ports are over 250 um. No routed path has more than 0.25 ns of wire delay. The placed DEF gives the same group figures and every port within 3.4 um, because the registers hardly moved after placement, but its estimated wire delays are three to six times the extracted ones and go over 0.25 ns in three groups::

    tok_      50    50  tok_data[20]       tracker.token[20]$_DFF_P_/D                          1976.1 um  0.340 ns
    rel_      39    39  rel_start_tag[1]   release_control.display_start_tag[1]$_DFF_PP0_/D     2724.2 um  0.460 ns
    scan_     18    17  scan_out[7]        store.bank_data[194]$_DFFE_PP_/Q                     3870.4 um  0.643 ns

The cause is the placement, as the README's open items note. The tracker sits about 1.35 mm and the register file about 1 mm from the west pins, the release registers lie 0.9 to 2.7 mm from the east pins, and the scan chains are stitched by location, so a chain can begin or end far from its pin. Moving those registers toward their pins needs a placement region, which made detailed placement fail before. Nothing was changed in the layout here.

The ports that are not judged are the six broadcast controls (``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``, ``test_mode``, ``scan_en``), 64 constant frame-store outputs driven by tie cells (``fs_araddr[3:0]``, ``fs_awaddr[3:0]``, the burst, cache, length, protection and size fields, ``fs_wstrb`` and ``fs_wlast``) and ``mf_data[31]``, which is not connected. ``scan_out`` also reaches ``test_mode`` through its gate, which is listed and not judged.

``make port-distance-test`` moves ``port.pin_write_data[27]``, the register behind ``scan_in[8]`` and ``cfg_wdata[27]`` (218.8 um from its pins), to (4300, 1000) um in a copy of the placed DEF. It passed, since both groups then failed on that register::

    FAIL: group cfg_: cfg_wdata[27] reaches port.pin_write_data[27]$_DFF_P_/D at 5084.8 um, over 250 um (83 of 83 ports over a limit)
    FAIL: group scan_: scan_in[8] reaches port.pin_write_data[27]$_DFF_P_/SCD at 5085.2 um, over 250 um (18 of 18 ports over a limit)

Current density
---------------

``make current-density`` reads the segment currents of the sign-off's IR analysis (``VDD.current.csv`` and ``VSS.current.csv``). A row whose two nodes lie on one layer is a wire, and a row between two layers is a via array. The cuts of each array are counted from the via definitions of the final DEF, and each array is found by its placement there. The analysis moves a via's ends onto nodes of the wires it joins, up to 4.7 um from the via's centre, so an array is looked for at either node and at the two crossings of their coordinates. Every via row was matched to one of the grid's 69,521 arrays. Wire widths come from the DEF's grid (Metal1 rails 0.44 um, Metal5 straps 2.2 um, TopMetal1 straps 4.0 um) and from the SRAMs' supply pins (Metal4, 2.81 um).

The ratings are those of the SG13G2 Process Specification Rev. 1.2, section 2.15, Maximum Current Densities, for 11 years at 105 C. The technology LEF's ``DCCURRENTDENSITY AVERAGE`` gives the same figures without a temperature. The specification's ratings are used.

.. list-table:: route-8 sign-off IR analysis (workload power at typical, 56.74 mW, 47.29 mA per rail)
   :header-rows: 1

   * - Item
     - Worst (VDD)
     - Worst (VSS)
     - Rating
     - Share of rating
   * - Metal1 rail
     - 0.0548 mA, 0.125 mA/um
     - 0.0484 mA, 0.110 mA/um
     - 1 mA/um
     - 12.5%
   * - Via1 to Via4, rail stack, 10 cuts an array
     - 0.0481 mA, 4.8 uA a cut
     - 0.0454 mA, 4.5 uA a cut
     - 0.4 mA a cut
     - 1.2%
   * - TopVia1, rail stack, 4 cuts an array
     - 0.0481 mA, 12.0 uA a cut
     - 0.0454 mA, 11.4 uA a cut
     - 1.4 mA a cut
     - 0.86%
   * - Via4 (24 cuts) and TopVia1 (8 cuts) over the SRAMs
     - 0.3 uA an array
     - 0.2 uA an array
     - 0.4 and 1.4 mA a cut
     - under 0.01%
   * - Metal4 SRAM pins, Metal5 straps
     - 0.2 uA
     - 0.2 uA
     - 2 mA/um
     - under 0.01%
   * - TopMetal1 strap load
     - 2.001 mA (x 1,655.0 um)
     - 2.009 mA (x 1,768.4 um)
     - 15 mA/um, 60 mA
     - 3.4%

The worst rail segment is at (3,544.7, 548.1) um and the worst stack at (1,050.2, 275.9) um, both on VDD. The TopMetal1 straps are the analysis' sources, so their own segments carry next to nothing. A strap's load is taken as the sum of its TopVia1 currents, which bounds the current along a strap fed from one end. The SRAM straps carry little because the analysis gives each macro 2 to 14 uW.

The block's slow corner is 125 C, above the 105 C of the ratings, and the specification gives no derating for temperature. At 12.5% of the rating the margin is large enough that we did not pursue one.

``make current-density-test`` scales the largest Metal1 rail current by 10 and the largest Metal2 to Metal3 via current by 100 in a copy of the CSV files, and cuts the last line of another copy short. It passed, since the check failed on each::

    FAIL: VDD Metal1 rail carries 0.5482 mA, 1.2459 mA/um over 0.44 um, (3544.73, 548.10) to (3544.99, 548.10), over the rating
    FAIL: VDD Via2 via2_3_4000_440_1_10_410_410 carries 4.8140 mA in 10 cuts, 0.4814 mA a cut, at (1050.20, 275.94), over the rating
    FAIL: currents could not be read: .../VSS.current.csv line 392638 unparsed (field count or layer): TopMetal1,4263.2000,1085.0000,TopMetal1,4263.2000

ECO forecast by class
---------------------

``make eco-forecast`` reads the final database with its parasitics in a session of each corner, with ``REVISION=eco``, so that the constraints carry 60 ps of hold uncertainty and a 1.0 ns transition limit. It lists every endpoint with under 100 ps of hold slack and every net with a pin over 1.0 ns, each in a class: SRAM inputs (a macro pin), port outputs (an output port) and other. The corners are then joined, so that an endpoint or net that fails at two corners counts once. ``make check-route`` now judges this forecast in place of the flow's final estimate.

.. list-table:: route-8, ECO revision limits
   :header-rows: 1

   * - Corner
     - Class
     - Hold failures
     - Worst hold slack (ns)
     - Nets over 1.0 ns
   * - slow 1.08 V 125 C
     - SRAM inputs / port outputs / other
     - 0 / 0 / 0
     - +0.063 / over 0.1 / over 0.1
     - 0 / 0 / 4
   * - typical 1.20 V 25 C
     - SRAM inputs / port outputs / other
     - 0 / 0 / 0
     - +0.037 / over 0.1 / over 0.1
     - 0 / 0 / 0
   * - fast 1.32 V -40 C
     - SRAM inputs / port outputs / other
     - 0 / 0 / 0
     - +0.020 / over 0.1 / +0.054
     - 0 / 0 / 0

The four slow nets are ``store.bank_data[102]``, ``[260]`` and ``[498]`` and the unnamed net ``_013345_``, at 1.06 to 1.08 ns, all at the slow corner. The nearest hold endpoint is ``map.u_map1.u_macro/A_DIN[24]`` at +0.020 ns at the fast corner. 141 SRAM inputs and 76 other endpoints there lie within 100 ps.

.. list-table:: Forecast before and after
   :header-rows: 1

   * - Forecast
     - Counted as
     - Result
   * - Flow's final report (before)
     - nets over 1.0 ns, and endpoints under 60 ps of hold slack with the base revision's 40 ps of uncertainty
     - 4 + 3 of 62,565 instances, 0.01%
   * - ``make eco-forecast`` (after)
     - nets over 1.0 ns, and endpoints that fail hold at 60 ps of uncertainty, at every corner
     - 4 + 0 of 62,565 instances, 0.01% (other 0.006%, SRAM inputs and port outputs 0%)

With the base revision's constraints, exactly three endpoints are under 60 ps at the fast corner (``A_DIN`` pins of ``map.u_map1``, ``map.u_map3`` and ``store.u_bank7``), as in the old count. With 60 ps of uncertainty they pass by +0.020, +0.034 and +0.037 ns. ``make eco-forecast-test`` joins three made-up corner reports with one failure in each class, one of them failing at two corners. The joined forecast, 2.50% of 200 instances, failed check-route's script as it should, and a report cut short was refused.

Runtimes and what was not checked
---------------------------------

On one thread each: ``port-distance`` 3.0 s, ``port-distance-placed`` 1.1 s, ``port-distance-test`` 1.5 s, ``eco-forecast`` 7.6 s for three corners, ``current-density`` 5.4 s, ``current-density-test`` 12.1 s, and ``check-route`` with the forecast 18.6 s.

- ``make port-distance`` fails on route-8 in every group. It is left out of ``make test`` until the layout or the limits change. Its -test target runs in ``ci-flow``.
- The port distances and the ECO forecast are timed by the layout tool with the flow's constraints, in which scan and functional paths are timed together. They are not the sign-off's timing, which runs the two modes apart.
- ``current-density-test`` needs the output of a sign-off run, so it is not part of ``make test``. ``make signoff`` runs ``current-density`` after the sign-off command.
- The currents are those of the sign-off's static analysis of the workload's average power. Peak and RMS currents were not checked, and the specification gives no rating for them.
