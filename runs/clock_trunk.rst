Clock trunk
===========

route-4 was signed off with the tree builder's own ``clk`` tree. The plan asks for a trunk from the pin in the north opening along the middle band, so we built one by a hook of our own (``flow/clock_trunk.tcl``, run before the tree builder) and compared it with route-4 on the same placement. The trunk is built of ``sg13g2_buf_16`` cells: one under the pin, one at the middle of the band, and a balanced tree east and west along the band to eight taps, one for each eighth of the strip, with no segment longer than an eighth of the core (538 um). Every sink of ``clk`` joins the tap of its eighth, and the builder is given the tap nets, the nets behind the 21 clock gates and ``clk_cfg`` with ``-clk_nets``, so it builds nothing above the taps.

Runs
----

- route-5: the clock gates hung on their tap like every other sink. Each gated branch then came a whole tap subtree late, since the builder builds the trees behind the gates on their own (four of them hold 176 to 768 registers, about 0.65 ns deep). Setup after the tree was +0.611 ns and hold buffers rose to 1.30% of cell area at global route.
- route-6: the gates hung on the net ahead of their tap, so that the gate and its tree take the place of the tap and its subtree. Hold buffers fell to 0.81% and setup read +0.661 ns after routing, but sign-off found two faults: the branch net at the west end drove 19 pins (the lanes' gates), over Liberty's fanout limit of 8, and the 18 trunk nets had no parasitics, because each net had the same name as the cell driving it.
- route-7: the gates hang on feed buffers of at most eight gates beside their tap (24 trunk cells in all), and the trunk nets carry a ``_net`` suffix.
- route-7 passed the whole sign-off (setup +0.712 ns, hold +0.058 ns at the fast corner), but the project's own routed-layout check failed: ``a register of clk is clocked 0.321 ns from the mean, over 0.3 ns``. The late registers were the two tracker range queues, 768 registers each behind one gate, clocked 1.74 to 1.84 ns after the pin against a mean of 1.52 ns. Their trees are a level deeper than a tap's subtree.
- route-8: a gate with over 256 registers takes its feed buffer from one trunk level higher (25 trunk cells). The queues' registers now arrive with the rest, and the ``clk`` skew at slow fell from 0.567 to 0.379 ns.

Results
-------

.. list-table:: route-4 against route-8, whole sign-off runs and ``make check-route``
   :header-rows: 1

   * - Item
     - route-4 (builder's tree)
     - route-8 (trunk)
   * - Setup, func, slow
     - +0.659 ns
     - +0.708 ns
   * - Hold, func, slow / typical / fast
     - +0.138 / +0.083 / +0.041 ns
     - +0.120 / +0.066 / +0.035 ns
   * - ``clk`` mean arrival at slow (sign-off)
     - 1.48 ns
     - 1.60 ns
   * - ``clk`` register arrivals at slow (check-route)
     - 1.290 to 1.475 ns
     - 1.294 to 1.673 ns
   * - Port-register skew at slow (limit 0.5 ns)
     - 0.09 ns
     - 0.20 ns
   * - Clock slew at typical (limit 150 ps)
     - 55.7 ps
     - 57.4 ps
   * - Hold buffers
     - 0.86%
     - 0.78%

We kept the trunk. It implements the planned clock structure and gains 49 ps of setup, for 6 ps less hold slack at the fast corner and a wider spread of arrivals, which sign-off's port-skew and slew limits still hold with room. Part of the spread is skew that the builder plans on purpose within each tap's subtree (up to its ``-max_skew`` of 0.3 ns). The SRAM clock pins arrive 0.19 to 0.28 ns before the mean of their own registers at the slow corner, which gives that time to the read paths.

The whole sign-off of route-8 is recorded in ``runs/signoff_route8.rst``.
