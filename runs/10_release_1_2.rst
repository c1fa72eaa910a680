Release 1.2 runs
================

Runs 20 to 27 build the clock tree of ``doc/specification.rst`` with the feeds at the SRAM
leaf groups, on the frozen RTL and the fixed outline. Figures at the tree stage are the
flow's own (``4_cts_clock.rpt``, slow corner on placement parasitics); figures at global
route are the flow's on route estimates; figures of a final layout are sign-off's.

Run 20
------

Run 20 is the flow of ``769bbfb`` on 8 threads (6 for the clock tree). It ran through global
route, and its detailed route was cut off when the machine that ran it stopped; its
databases and logs did not survive. Every figure that was noted while it ran (feeds,
placed slack, the tree's trim, arrivals, skew and cells, and global route's hold repair)
came out the same in run 21, so run 21's figures below stand for both.

Run 21
------

Run 21 is ``make signoff`` from a clean checkout of ``daf82dd`` with an empty ``build/``,
on 8 threads (6 for the clock tree). Its stages through detailed routing are those of
``769bbfb``, since only documents changed between the two. Its first ECO was stopped in
round 1, when the round's judgement showed seven fanout misses that only antenna diodes
made (below). The ECO of ``b1648d3``, which counts fanout as sign-off does, then ran from
the routed database in the same checkout. No stage after the ECO ran.

Placement
~~~~~~~~~

The feeds at the SRAM leaf groups (``flow/post_place.tcl``) put 1,067 ``sg13g2_buf_4`` on
1,015 nets. Slew repair after them found 11 violations where it had found 1,588 before the
feeds, and the placed design met setup with 0.243 ns at the slow corner.

Clock tree
~~~~~~~~~~

The trim set its target at 2.757 ns, the latest port-register leaf (2.907 ns) less 0.15 ns,
over a register mean of 2.490 ns before padding. It added 662 pads at branches, 155 at
leaves and 28 at macro leaves, of 0.093 ns each. From ``4_cts_clock.rpt``::

    Slow corner, registers: 5620 sinks, insertion 2.643 to 3.169 ns (mean 2.851), skew 0.526 ns, at most 0.319 ns from the mean of all sinks.
    Slow corner, macros: 6 sinks, insertion 1.962 to 2.064 ns (mean 2.034), skew 0.102 ns, at most 0.888 ns from the mean of all sinks.
    Worst clock-pin slew over both corners: 124 ps at u_peak.second_tree[166]$_DFF_P_/CLK.
    Slow setup: WNS 0.218 ns, TNS 0.00 ns, 0 failing endpoints. Fast hold: WNS 0.011 ns, 0 failing endpoints.
      sg13g2_dlygate4sd3_1: 465

The clock network from the ``clk`` port (``scripts/clock_cells.tcl`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At the tree stage, after repair
     - Run 13 (1.1)
     - Run 21
   * - Clock buffers
     - 2,082 ``sg13g2_buf_16``, 27 ``sg13g2_buf_8``, 453 dummy loads
     - 2,848 ``sg13g2_buf_2``, 344 ``sg13g2_buf_4``, 151 ``sg13g2_buf_8``, 71 ``sg13g2_buf_16``
   * - Clock gates
     - 108
     - 108 ``sg13g2_slgcp_1``
   * - Clock nets, half perimeter
     - 297 mm
     - 257 mm
   * - Insertion at slow, registers
     - 2.77 to 3.39 ns
     - 2.64 to 3.17 ns
   * - Register skew at slow
     - 0.62 ns
     - 0.53 ns
   * - Macros against the register mean
     - not recorded
     - 0.82 ns ahead
   * - Worst clock-pin slew at slow
     - 106 ps
     - 124 ps
   * - Hold delay cells
     - 961
     - 465
   * - Setup, hold after repair
     - +0.180, +0.048 ns
     - +0.218, +0.011 ns

Six pins of the tree's upper levels are over the flow's 0.75 ns at the tree stage, the
worst ``clktree_1050/A`` at 0.91 ns, on ``sg13g2_buf_16`` nets of up to 1.76 mm half
perimeter (review row R33).

Global route
~~~~~~~~~~~~

Global routing had no overflow (Metal2 53%, Metal3 51%). Its hold repair found 301 failing
endpoints and added 287 delay cells (run 14: 804 and 621), and the stage took 8.1 minutes.
It stopped with no ``GRT-0232``. After repair and antenna diodes the report shows one setup
endpoint at -0.12 ns, one hold endpoint at -0.003 ns, and 20 pins over the flow's 0.75 ns
of slew on route estimates, the worst 0.94 ns at ``sram_feed_24712403/A``; none is over the
design limit of 0.97 ns. Global routing's antenna repair put diodes on the long clock nets
of the upper levels, up to five beside the eight buffers of a net.

Detailed route
~~~~~~~~~~~~~~

Detailed routing took 16.6 minutes and ended with no violation and no antenna violation.

ECO
~~~

The first judgement on the extracted routed database::

    ECO round 1, before repair: setup -0.729 ns, hold -0.146 ns, 210 slew (over 0.97 ns), 0 load and 7 fanout misses, 0 SRAM pin misses, 1 pin cells over 60 um: repair.

Extraction shows slower edges than the route estimate on the nets into the feeds: 1.47 ns
at ``sram_feed_52712683/A`` against 0.94 ns at worst on the estimate. All seven fanout
misses were nets with eight loads or fewer and antenna diodes beside them, two of them
clock nets with five and four diodes. Sign-off counts fanout without antenna diodes, and
the ECO counted them, so no round could have been clean, and the return of pin cells waits
for a round without fanout misses. The ECO now counts fanout as sign-off does.

The rounds that followed, with fanout counted as sign-off counts it::

    ECO round 1, before repair: setup -0.729 ns, hold -0.146 ns, 210 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 1 pin cells over 60 um: repair.
    ECO round 2, before repair: setup -1.246 ns, hold -0.052 ns, 253 slew (over 0.97 ns), 10 load and 0 fanout misses, 0 SRAM pin misses, 9 pin cells over 60 um: repair.
    ECO round 3, before repair: setup -0.290 ns, hold 0.043 ns, 168 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 10 pin cells over 60 um: repair.
    ECO round 4, before repair: setup 0.061 ns, hold 0.050 ns, 159 slew (over 0.97 ns), 1 load and 0 fanout misses, 0 SRAM pin misses, 10 pin cells over 60 um: repair.

Setup and hold closed by round 4, but the slews did not move: repair in round 4 found 122
nets over the limit on extraction and inserted one buffer. Of the 159 pins over 0.97 ns,
104 are feed inputs and 21 antenna diodes beside them; the rest are logic inputs and
read-data registers on long nets. Each feed net is driven by a repeater
(``wire*``, ``sg13g2_buf_8``) that slew repair put in at placement, and these stood up to
1.19 mm apart. On round 4's database, read with the extracted SPEF and then with the
placement estimate of the platform's wire model:

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 20 20

   * - Pin
     - Net half perimeter
     - Loads
     - Slew, extracted
     - Slew, placement estimate
   * - ``sram_feed_14412300/A``
     - 1,191 um
     - 3
     - 1.734 ns
     - 0.476 ns
   * - ``sram_feed_52712683/A``
     - 717 um
     - 4
     - 1.404 ns
     - 0.219 ns
   * - ``sram_feed_11412270/A``
     - 1,162 um
     - 8
     - 1.319 ns
     - 0.484 ns
   * - ``sram_feed_56512721/A``
     - 728 um
     - 3
     - 1.291 ns
     - 0.140 ns
   * - ``hold14508/A``
     - 1,331 um
     - 4
     - 2.521 ns
     - 1.559 ns

The first of these nets extracts at 0.700 pF, 0.322 pF to ground and 0.379 pF of coupling,
and 3.1 kOhm: about 0.59 fF/um of half perimeter, where the platform's wire model gives
0.173 fF/um. The typical net is near the model: over the 4,738 routed nets of two or three
pins and more than 100 um, the extracted capacitance per micron of half perimeter has a
median of 0.19 fF/um (0.18 under 200 um, 0.22 from 400 to 800 um, 0.25 above). The misses
are the outliers, long nets that run beside others through the channels or around the
macros. Repair plans its repeaters on the model, so at placement it spaced them for a
light wire, and in the ECO, where the net shows the miss on extraction, its own model shows
none and it places nothing. The ECO was stopped after round 4's repair.

Two changes follow from it. In ``1c95c34`` the ECO's repair leaves no net longer than
400 um (``-max_wire_length``), at most about 0.24 pF and 1 kOhm at the outliers' 0.59
fF/um; run 21 then went on from its routed database with that ECO, on 6 threads. In
``970c5cb`` placement's slew repair does the same, so that the feeds' repeaters stand at
most 400 um apart from the start; that is run 23, from synthesis.

Run 21's ECO with the wire limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 1 judged the routed database as before and then inserted 2,964 buffers on 2,496
nets over 400 um, beside the slew, setup and hold repairs: 3,522 cells new, moved or
resized, one of them moved 489 um by legalization. The incremental global route that
follows (``global_route -end_incremental``) then ran on one thread for two hours without
ending, against about 50 minutes for a whole first round before, and the run was stopped.
Adding the limit in the ECO alone is too large a change for a routed database. Built in
at placement (run 23), it left the ECO little to add, and global and detailed routing took
16 and 25 minutes against 8 and 17 in run 21.

Run 22: exclusive region over the pin bands
-------------------------------------------

Run 22 is run 21's flow with one change, in a copy of the checkout on 6 threads: before
the pin registers are released after global placement, an exclusive region covers the leaf
rows of the six pin bands (the ``leaf`` boxes of ``floorplan.json``), and the 3,201 FIRM
cells in them (leaf buffers, diodes and read-data registers) are its group. No other cell
may stand there, so legalization never moves a pin cell along its band. Its ECO counted
fanout as sign-off does, as in run 21's second ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 21
     - Run 22, region
   * - Feeds at placement
     - 1,067
     - 1,068
   * - Register skew at the tree stage
     - 0.526 ns
     - 0.594 ns
   * - Setup, hold at the tree stage
     - +0.218, +0.011 ns
     - +0.014, +0.015 ns
   * - Hold endpoints repaired at global route, delay cells
     - 301, 287
     - 534, 403
   * - ``GRT-0232``
     - no
     - no
   * - After global route: setup, hold
     - -0.12 ns (1 endpoint), -0.003 ns (1)
     - +0.05 ns, -0.127 ns (9 endpoints)
   * - Worst slew on route estimates
     - 0.94 ns
     - 2.02 ns at ``wire7302/A``, 39 pins over 0.75 ns
   * - ECO round 1: setup, hold, slews over 0.97 ns, pin cells over 60 um
     - -0.729 ns, -0.146 ns, 210, 1
     - -1.190 ns, -0.157 ns, 205, 0
   * - ECO round 3
     - -0.290 ns, +0.043 ns, 168, 10
     - -2.011 ns, +0.050 ns, 154, 0

With the region, global routing passed without ``GRT-0232`` for the first time with this
tree, and no pin cell left its band through three ECO rounds, so the round that returns pin
cells had nothing to do. Setup, though, got worse in each ECO round, to -2.011 ns in round 3,
where run 21 closed setup by round 4, and hold repair at global route needed 40% more
delay cells. The run carried the same slew misses as run 21 and was stopped after round
3's repair. The return round stays in the flow; the region is the next trial once the
slews close, with the setup paths of its round 3 read first.

Run 23: the wire limit at placement
-----------------------------------

Run 23 is ``make signoff`` from a clean checkout of ``970c5cb`` with an empty ``build/``, on
8 threads (6 for the clock tree), in a copy of the checkout beside run 21's ECO.

- Placement: the feeds as in run 21 (1,067), then slew repair with the 400 um limit, which
  inserted 2,583 buffers on 2,259 nets. Placed setup +0.298 ns.
- Clock tree: the same trim (target 2.757 ns, 845 pads); registers 2.644 to 3.169 ns, skew
  0.525 ns; macros 0.86 ns ahead; setup +0.251 ns, hold +0.010 ns; 463 delay cells;
  63,783 instances, 60% utilization.
- Global route: two gcells overflowed by one track on Metal5, at (1,267, 396) um north of
  REF 3's band and at (814, 468) um on the west column's east edge, with Metal5 at 23%
  over the die, and the stage stopped with ``GRT-0116``. Global routing in ``9cbb78d``
  takes Metal5 without derating (it carries no cell pin) and Metal3 at 0.35 in place of
  0.4, and the stage then passed with no overflow (Metal2 56%, Metal3 50%, Metal4 24%,
  Metal5 19%). Hold repair found 538 endpoints and added 465 delay cells (run 21: 301 and
  287); 16.2 minutes. After it setup was +0.02 ns, 3 hold endpoints were open, and 54 pins
  were over 0.75 ns on route estimates, the worst 2.10 ns on a scan hop (below).
- Detailed route: 25.0 minutes, no violation.
- ECO, round 1::

    ECO round 1, before repair: setup -0.731 ns, hold -0.099 ns, 113 slew (over 0.97 ns), 1 load and 0 fanout misses, 0 SRAM pin misses, 121 pin cells over 60 um: repair.

The limit halved the slew misses (113 against 210 in run 21's round 1), and the feeds are
no longer most of them (8 of 113). The rest are nets that route far longer than their
half perimeter or beside others, on round 1's database:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Pin, driver
     - Half perimeter, loads
     - Driver
     - Slew, extracted
     - Slew, placement estimate
   * - ``_125825_/A``
     - 174 um, 7
     - ``sg13g2_buf_1``
     - 1.505 ns
     - 0.361 ns
   * - ``wire9696/A``, read-data register of REF 2
     - 312 um, 1
     - ``sg13g2_sdfrbpq_2``
     - 1.441 ns
     - 0.229 ns
   * - ``u_reference.next_high[158]$_DFF_P_/D``, read-data register of REF 2
     - 565 um, 3
     - ``sg13g2_sdfrbpq_2``
     - 1.519 ns
     - 0.424 ns
   * - ``u_dot.diff_read_data[27]$_DFF_P_/Q``
     - 617 um, 3
     - ``sg13g2_sdfrbpq_2``
     - 1.395 ns
     - 0.402 ns
   * - ``input5938/A``
     - 752 um, 2
     - ``sg13g2_buf_4``
     - 1.558 ns
     - 0.286 ns

Their extracted resistance tells how far they route. Over the two- and three-pin nets of
more than 100 um, resistance per micron of half perimeter has a median of 1.21 Ohm/um and
a 90th percentile of 2.11. The nets in the table have 2.45 to 7.71 Ohm/um (``net8363``
behind ``_125825_/A``: 1,344 Ohm over 174 um), so they route two to six times their half
perimeter, and their capacitance grows with it (215 fF on ``net8363``, 121 fF of it
coupling). The misses are detours, not a heavier wire.

Over the whole routed database of run 23 (11,048 signal nets of more than 100 um), 493
nets have over 3 Ohm per micron of half perimeter and over 600 Ohm, and 355 of them have a
macro inside the box of their pins. Their drivers are mostly repeaters: 263
``sg13g2_buf_8``, 127 ``sg13g2_buf_1`` and 75 ``sg13g2_buf_4``. The longest are hops of the
feed chains that run north and south through the west column, for example ``net10305``:
its driver ``wire10314`` stands at (484, 503) um in the channel south of the map memory and
its loads at (486, 654) and (490, 820) um north of it. The macros block Metal1 to Metal4,
and Metal5, the only layer over them, runs east and west, so no net crosses a macro of the
west column from south to north: such a hop goes round the column's east end at x = 795 um,
about 600 um each way from x = 486 um. Repair places the repeaters of a chain on the
straight line from the driver to the feeds, across the column. A chain that reaches each
channel of the column through its east mouth, with a buffer there for the groups inside,
would take these detours away at their cause.

The worst is the scan hop from ``u_input.skid_tail[21]`` on the west edge (y = 919 um) to
``u_reference.g_read_data[0].read_data[2]`` in REF 0's band (y = 1,217 um): 340 um of half
perimeter with the difference memory between them, 2.59 ns on extraction. Chains are
stitched by location without regard to the macros. The wire limit counts half perimeter,
so it does not see a route around a macro, and it leaves multi-pin nets whose single
stretches are short. The next step is at the detours' cause: what stands between the pins
of each such net (a macro, a full channel mouth), found from the global route's length
against the half perimeter at global route, before detailed routing. The extra cells
also crowded the bands: 121 pin cells stood over 60 um from their pins after routing,
against 1 in run 21, for the return round to bring back once setup, hold and loads are
clean.

Round 1's repair changed enough that its detailed route stood at 26,506 violations at 90% of
its first pass after 11 minutes. The run was stopped there, since the detours above are
placed in by placement and no ECO round can take them out.

Run 24: buffers at the bays' mouths
-----------------------------------

The west column's macros leave three bays between them (REF 2 to the map memory, the map
memory to the difference memory, the difference memory to REF 0), open only to the east.
Run 24 is run 23's flow with one change at placement, in a copy of the checkout on 8
threads from run 23's synthesis and floorplan (same inputs): after the feeds, each feed
net's feed and leaf buffers in a bay other than its driver's are driven by a buffer at
that bay's mouth, at x = 800.6 um, so that the net enters each bay once from the east.

- Placement: 479 mouth buffers; slew repair with the 400 um limit inserted 3,144 buffers on
  2,472 nets (run 23: 2,583 on 2,259). Placed setup +0.298 ns.
- Clock tree: as in run 23 (register skew 0.526 ns).
- Global route stopped with ``GRT-0116``: 74 gcells overflowed (Metal2 3, Metal3 24,
  Metal4 16, Metal5 60 tracks), most of them at the mouth of the bay between REF 2 and the
  map memory (x = 700 to 800 um, y = 350 to 550 um) and at that bay's west end. That bay's
  mouth is 136 um high, and the soft blockage over the bay leaves only the strip along
  REF 2's pins for cells, so the nets that the mouth buffers gathered there had no room.

The mouths move the detours out of the routes but need room at the bay's east end, which
this floorplan does not give the narrow bay. Neither the wire limit nor the mouths went
into the flow.

Flow after these runs
---------------------

The wire limit at placement (``970c5cb``) also broke the placed design's pin band check:
in CI on ``9cbb78d``, ``check-floorplan`` failed with 3 SRAM inputs of REF 3 driven from
more than 60 um (68.6 um at worst), where the flow of ``4cc189d`` passed. ``783f888`` puts
placement, global route and the ECO back to run 21's, with the ECO's fanout count of
``b1648d3`` kept. The flow at that commit is run 21's up to routing; its ECO is the one that
left 159 pins over 0.97 ns in four rounds.

Run 25: the pockets split at placement
--------------------------------------

Run 25 is the flow of ``e90b836`` in a copy of the checkout on 8 threads (6 for the clock
tree), from run 21's synthesis and floorplan, whose inputs are the same. It adds
``flow/pockets.tcl``: every data net with pins in more than one bay (pocket) of the west
column keeps its driver's pocket, and each other pocket's pins get an ``sg13g2_buf_4``
east of that pocket's mouth, after the feeds, after slew repair and after setup repair at
placement, and after the ECO's own repair.

- Placement: 1,067 feeds on 1,015 nets as in run 21, then 508 mouth buffers after the
  feeds and none after either repair; no net was left with pins in two pockets. Placed
  setup +0.246 ns (run 21: +0.243).
- Clock tree: the same figures as run 21 (registers 2.643 to 3.169 ns at slow, skew
  0.526 ns, 463 delay cells).
- Global route, 7.6 minutes: no overflow (after ten extra iterations, as in run 21); slew
  repair found 55 violations (run 21: 138); hold repair 447 endpoints and 359 delay cells
  (run 21: 301 and 287); clock slack +0.027 ns (run 21: -0.118). On global-route
  parasitics 6 pins were over 0.97 ns and 21 over 0.75 ns (``slew_report.tcl``).
- Detailed route: 13.3 minutes, no violation, no antenna violation.

The ECO judged the extracted routed database of each round:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 20 20

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Slew pins over 0.97 ns (run 21)
     - Pin cells over 60 um
   * - 1
     - -0.878
     - -0.101
     - 109 (210)
     - 0
   * - 2
     - -1.472
     - -0.158
     - 43 (253)
     - 7
   * - 3
     - +0.144
     - +0.009
     - 22 (168)
     - 7
   * - 4
     - +0.144
     - +0.051
     - 11 (159)
     - 7

Round 4 returned the pin cells, and the run was stopped during it. The eleven pins of
round 4 had been over the limit since round 2, unchanged by two repairs:

- nine are the inputs of mouth buffers of the bays north of REF 2's, on three chains whose
  last repeater (``sg13g2_buf_8``) stands in REF 2's bay. The global router took them east
  along the bay, past the corridor east of the column, north at x = 1,040 to 1,200 um and
  back west: ``net14680`` has 2,366 Ohm and 534 fF on 1,211 um of half perimeter
  (0.44 fF/um, against 0.19 for a typical net), 1.19 ns extracted and 0.47 ns on
  placement estimates;
- two are on ``u_reference.next_extra[44]``, a register net of 645 um (1.08 ns).

Repair found 42 slew violations in round 3 and inserted one buffer: it sees the extracted
miss at the pin but plans the buffering on its own wire model, in which these nets pass.
Hold repair of the ECO also left four delay cells driving 800 to 940 um along the south
edge to input buffers (1.0 to 1.4 ns in round 3), which round 3's repair resolved.
``80ae66e`` therefore gives every net that the extracted wires show over 0.97 ns a buffer
halfway along its route (``flow/route_repeaters.tcl``). The figures of this run stand for
the flow of ``748d1eb`` as well, whose only change is in the ECO (a clock guard in the
pocket split); run 26 is that flow with the route repeaters.

Run 26: the route repeaters
---------------------------

Run 26 is ``make signoff`` from a clean checkout of ``748d1eb`` with an empty ``build/``,
on 8 threads (6 for the clock tree), through detailed routing; at ``route.done`` the
checkout was moved to ``80ae66e``, whose changes are in the ECO's inputs only, and
``make signoff`` went on from there. The stamps showed every stage up to routing
unchanged, so the run equals one of ``80ae66e`` from an empty ``build/``. Its stages up to
routing came out as run 25's: ECO round 1 judged the same database (setup -0.878 ns, hold
-0.101 ns, 109 slew pins).

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 18 16 16

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Slew pins over 0.97 ns (run 25)
     - Pin cells over 60 um
     - Route repeaters
   * - 1
     - -0.878
     - -0.101
     - 109 (109)
     - 0
     - 28 on 33 nets
   * - 2
     - -1.945
     - -0.092
     - 32 (43)
     - 7
     - 6 on 8 nets
   * - 3
     - -0.115
     - +0.009
     - 7 (22)
     - 8
     - 2 on 2 nets
   * - 4
     - +0.105
     - +0.050
     - 2 (11)
     - 8
     - none (pin cells returned: 9)
   * - 5
     - +0.094
     - +0.016
     - 2
     - 0
     - 1 on 1 net
   * - 6
     - +0.069
     - +0.050
     - 0
     - 0
     - clean

Nets skipped by the repeaters are those under 200 um between driver and loads' centre or
ones that the pocket split leaves alone; the log gives only their count. The
misses left after round 2 were all of one kind: the ECO's hold repair puts a delay cell
(``sg13g2_dlygate4sd3_1``) at the port end of a south-edge input's net, 800 to 940 um from
the input buffer that it drives (1.1 to 1.4 ns), and the next round's repeater, which
stands beside the delay cell since the halfway point falls on REF 3, takes the wire off
it. Round 6 found the database clean, so the final layout is one judged on its own
extracted wires.

Sign-off of run 26
~~~~~~~~~~~~~~~~~~

The final stage took 5 minutes; the ``make signoff`` after the checkout moved took 94
minutes, the ECO's six rounds most of it. Sign-off's figures of the final layout:

- setup +0.069 ns (func, slow), hold +0.030 ns (shift and func, fast); every mode and
  corner met;
- worst data slew 0.881 ns at ``pocket_feeds_40113624/A`` (slow), 0 pins over 0.97 ns;
  worst SRAM output load 15.1 fF; fanout at most 5 without antenna diodes;
- clock-pin slew 88.7 ps at typical; port-register skew 0.468 ns at slow (limit 0.5);
- power on the sustained workload at typical 22.45 mW, of it 8.10 mW in the clock network;
- static IR drop 0.21% (2.56 mV) per rail; DRC, LVS, antennas and routing clean;
- 62,955 placed cells, 943,118 um2 of cells at 59.9% utilization.

The flow's own extraction (``6_final_clock.rpt``) gives register insertion of 2.262 to
3.339 ns at slow and 1.077 ns of register skew on the final layout (0.526 ns at the tree
stage); the clock network holds 2,848 ``sg13g2_buf_2``, 344 ``sg13g2_buf_4``, 151
``sg13g2_buf_8`` and 73 ``sg13g2_buf_16`` (``scripts/clock_cells.tcl``), and 1,085 delay
cells stand off it. The floorplan check drove every SRAM input from within 60 um (worst
53.9 um) and registered every output within 60 um (worst 54.4 um); the scan shift and the
four-state reset check passed.

The sign-off command failed ``electrical`` only on the ``signoff/pending`` row for the
slews, since nothing failed under it, and left ``rebuilt`` and ``record`` open against
release 1.1's views and figures. ``excepted_endpoints`` is 6 where run 13 had 4. The
flow's final clock report lists an antenna diode (``ANTENNA_350/A``) among the endpoints of
the ``set_max_delay`` from ``rst_n``, which may account for it; the two further endpoints
were not identified.
The views of ``make views-commit`` and ``signoff run --record`` then gave ``SIGNOFF PASS``
(29 passed) on the same build. 

Run 27: ``make signoff`` of ``80ae66e`` from an empty ``build/``
----------------------------------------------------------------

Run 27 is ``make signoff`` from a clean checkout of ``80ae66e`` with an empty ``build/``, on
8 threads (6 for the clock tree), without any change to the checkout while it ran. It took
140 minutes on a machine shared with other runs. Every ECO round judged what run 26's did
(setup -0.878, -1.945, -0.115, +0.105, +0.094, +0.069 ns; slew pins 109, 32, 7, 2, 2, 0),
round 6 was clean, and its ``6_final.odb`` has the SHA-1 of run 26's
(``3b165ffd4d5f64b044fe599b6bdf1fbd64cbc2f8``). The GDS files differ byte for byte and were
not compared further. The sign-off command gave the verdict of run 26 before the views
were committed (``SIGNOFF FAIL``: 27 passed; ``electrical`` failed on the stale
``signoff/pending`` row; ``rebuilt`` and ``record`` open against release 1.1's files), and
the scan shift, four-state reset and floorplan checks passed. The flow of release 1.2 is
thus rebuilt from nothing to the same final database, on which ``5222ead`` signs off.
