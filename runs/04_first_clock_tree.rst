First clock tree and a failed global route
==========================================

Commit ``1d894a2``, from the placed database of run 03, ``make cts`` and ``make route`` on
6 threads. The tree took 89 s, the global route 6 minutes 40 s. Detailed routing was not
reached.

Clock tree
----------

The six SRAMs' ``A_CLK`` pins share the tree with the clock gates
(``CTS-0011 Clock net "clk" for macros has 120 sinks``, ``CTS-0036 inserted 220 delay
buffers``). From ``4_cts_clock.rpt`` at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Registers (5,620)
     - insertion 3.015 to 3.400 ns, skew 0.385 ns, at most 0.244 ns from the mean
   * - SRAM ``A_CLK`` (6)
     - insertion 3.254 to 3.393 ns, skew 0.139 ns
   * - Clock-pin slew
     - 203 ps at typical, 9 pins over the 150 ps limit; 215 ps worst at any corner
   * - Setup after repair, slow
     - WNS -0.791 ns, one endpoint
   * - Hold after repair, fast
     - from -0.914 to +0.022 ns, 451 hold buffers
   * - Tree buffers
     - 2,382 ``sg13g2_buf_16``, fanout at most 8
   * - Utilization
     - 56% before, 60% after

The pins over the slew limit are on leaf nets whose few sinks lie far apart
(``clkbuf_3_0_0_u_peak.merge_clk``, ``next_low_clk``) and on the net to the reset
synchronizer. The one setup failure ends at the GATE of ``u_bist.u_request_gate``, behind an
``sg13g2_o21ai_1`` that drives 0.16 pF with a slew of 2.46 ns, and there are 525 slew misses
against the flow's 0.75 ns limit, up from 136 at placement. The post-tree step repairs timing
but not slew.

Global route
------------

The tree builder gave 344 clock nets a double-spacing rule, and the global router gave it up
one net per round of 30 iterations, which could not finish. The rule is now cleared after the
tree. A diode was placed beside each of the 2,080 SRAM signal pins and their loads. The route
then ended with::

    Total          1768337        625021           35.35%             5 /  4 / 183
    [ERROR GRT-0116] Global routing finished with congestion.

The trial on the placed design had no overflow. The tree adds 0.26 m to the placed wirelength
(3.268 to 3.531 m), hold repair and the diodes another 0.03 m. The overflow lies in the
corridor and the middle of the west column's east edge, x 700 to 800 um and y 500 to 1,000 um.

Next
----

- Slew repair after the tree, ahead of timing repair.
- A sink clustering diameter for the tree's leaves, and a smaller buffer list within the
  fanout limit of 8, judged by global route overflow.
- More routing room at the west column's openings, or less demand there: the BIST write
  data and mask could come from the functional write registers.

Nothing of this run has been checked by the sign-off command.
