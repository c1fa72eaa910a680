A clock tree that routes
========================

Commits ``16cd474`` and ``7826da9``, from the placed database of run 03 (placement is
unchanged). The experiments 05a to 05e ran on copies of that database in scratch folders,
``make cts`` and ``make grt`` on 4 or 6 threads. The chosen settings then ran in the flow
as ``make signoff`` on 8 threads.

Clock tree
----------

Run 04 built the tree with a buffer every 100 um. The trunks of the 108 gated nets then took
a buffer at every segment, 2,163 ``sg13g2_buf_16`` and 220 delay buffers in all. At 200 um
the tree has 1,745 buffers and 180 delay buffers. The delay buffers balance the four
ungated registers and the macro sinks against the gated branches. Without them
(``-no_insertion_delay``, run 05b) hold repair needed fewer buffers, but the ungated
registers, which include the BIST port stages, were clocked 0.83 ns ahead of the mean, far
outside sign-off's 300 ps for registers on port paths. A tree of ``sg13g2_buf_8`` (05c) had
as many buffers and needed 559 hold buffers.

Nine clock pins of run 04 saw up to 203 ps of slew at typical against 150 ps. The tree
builder puts a net's sinks on one leaf when there are at most eight, however far apart, so
``best_disparity`` in the peak unit had six sinks at x = 1,300 um and one at x = 1,902 um on a
buffer at x = 1,887 um. After the tree, ``flow/clock_leaves.tcl`` gives every register or
macro clock pin more than 100 um from its driver a buffer of its own group, on nets whose
estimated slew passes 110 ps at the slow corner. It placed 15 buffers. Two root nets of gated
trees had 16 loads, over the kit's fanout limit of 8; each now drives two buffers of eight.
Slew repair now runs ahead of timing repair after the tree. Run 04 had 525 slew misses
against the flow's 0.75 ns and an unrepaired 2.46 ns slew behind its only setup miss.

From ``4_cts_clock.rpt`` (placement parasitics, slow corner)::

    Slow corner, registers: 5620 sinks, insertion 2.667 to 3.260 ns (mean 2.888), skew 0.593 ns, at most 0.372 ns from the mean of all sinks.
    Slow corner, macros: 6 sinks, insertion 2.892 to 2.988 ns (mean 2.957), skew 0.096 ns, at most 0.100 ns from the mean of all sinks.
    Worst clock-pin slew over both corners: 106 ps at u_reference.select_columns[365]$_DFF_P_/CLK.
    Slow setup: WNS 0.074 ns, TNS 0.00 ns, 0 failing endpoints. Fast hold: WNS 0.014 ns, 0 failing endpoints.

The latest sinks are the far ``best_disparity`` registers behind their new buffers, which
are on no port path.

Global route
------------

The global route after the tree of run 04 overflowed at the east edge of the west column,
x = 750 to 800 um, over the ends of the diff and map memories and at the mouth of the south
channel, and at the input pins on the west edge. Every net between the west column and the
band crosses that edge. The leaner tree alone left 191 (05a). Lowering the derating only in
strips along both edges with ``set_global_routing_region_adjustment`` gave the router
nonsense capacities (Metal3 at -3,826% reduction, 2,466 overflowing gcells in its first
rounds), so that run (05d) was stopped. The global route now derates Metal3 by 0.4, Metal4
by 0.1 and Metal5 by 0.05, set in the hook ahead of global routing so that placement keeps its
own figures. Metal2 keeps 0.65, which protects pin access.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 14 14

   * - Run
     - Change
     - Tree buffers
     - Hold buffers
     - Overflow
   * - 04
     - buffer distance 100 um
     - 2,383
     - 451
     - 183
   * - 05a
     - buffer distance 200 um, slew repair
     - 1,925
     - 401
     - 191
   * - 05b
     - and no insertion delay
     - 1,869
     - 393
     - 118
   * - 05c
     - 05a with ``sg13g2_buf_8`` in the tree
     - 2,041
     - 559
     - 204
   * - 05d
     - 05a, region adjustments at the west column's edges
     - 1,925
     - 401
     - stopped
   * - 05e
     - 05a, Metal3 0.4, Metal4 0.1, Metal5 0.05
     - 1,925
     - 462
     - 0
   * - 05
     - 05e with distant sinks buffered and fanout split
     - 1,944
     - 405 + 425
     - 0

In run 05 the router needed 13 extra rounds to clear the overflow. From ``5_1_grt.log``::

    Total          1977454        595098           30.09%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 425 hold buffers.
    [INFO GRT-0015] Inserted 131 diodes.

Setup on global-route parasitics was +0.032 ns after repair. The global route took 7 minutes
42 seconds.
