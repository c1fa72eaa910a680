The corridor east of the map memory
===================================

Cause
-----

Run 28 (``runs/11_bist_reset.rst``) laid out the BIST mend of ``fe1ec3a`` with release 1.2's
flow. Its first ECO round's detailed route took 71 minutes to reach 0 violations and had not
converged after its antenna repair, and the replays of that route put most of the router's
markers at x 790 to 850 um and y 440 to 700 um: the corridor east of the map memory's end
(x 794.56 um), between REF 2's channel (the south pocket) and the middle pocket. Of the 605
markers of one replay's fourth iteration, 502 were shorts, and the fourth to twelfth
iterations of the other narrowed to the 20 um square at the map memory's northeast corner,
where its last pins stand, mostly on Metal2.

Every net of REF 2's channel, of the map memory's pins and of the middle pocket leaves the
west column through that corridor, since the column's macros block Metal1 to Metal4. Counts
of the wires of run 28's first detailed route that cross a line in the corridor, against 47
tracks in every 20 um of height and 20 in every 10 um of width:

- across x = 800 um at the middle pocket's mouth (y 640 to 720 um), 37 to 40 Metal5 and 24 to
  30 Metal3 wires in every 20 um;
- across y = 575 um, beside the map memory's end, 8 to 16 Metal4 wires in every 10 um from x
  795 to 945 um;
- across x = 830 um beside the map memory's end (y 520 to 620 um), 17 to 21 Metal3 wires in
  every 20 um, which are the local nets of the logic placed there.

The placer filled the corridor with logic at about 60% utilization (in 10 um bins, 5 to 149%).
Its pins and local nets took the Metal2 and Metal3 tracks that the nets round the macro's end
need, and the ECO's incremental route, which reroutes every net of a changed cell, had no
spare tracks there.

Fix
---

Commit ``9a6cea3`` puts a hard placement blockage over the corridor east of the map memory's
end: 70 um wide from the column's east edge, from 70 um below the map memory to 70 um above
it (x 794.56 to 864.56 um, y 444.08 to 702.86 um; ``flow/floorplan.py``,
``flow/post_floorplan.tcl``). The mouth buffers of ``flow/pockets.tcl`` that fall beside it
are placed east of it. The outline and every other part of the floorplan are unchanged.

A partial blockage (at most 50% of the sites, and 30% in a second trial) was tried first. The
global placer honoured it, but the detailed placer treats every placement blockage that is
not soft as a hard one, and the strip came out of placement empty. Both trials were stopped at
placement, and the flow uses a hard blockage, so that both placers see the same strip.

On run 30's first detailed route, the crossings at the pocket mouth are as before (Metal5 37
to 39, Metal3 22 to 30 in every 20 um), but beside the map memory's end the Metal3 wires
across x = 830 um fell to 0 to 4 in every 20 um.

Runs 30 and 31
--------------

Both ran ``make signoff`` on copies of run 28's build, so synthesis was reused by its input
hash and every later stage ran again, on 8 threads (6 for the clock tree), side by side on
separate cores. Run 30 is the 70 um strip of ``9a6cea3``, run 31 a trial with a 35 um strip,
stopped after its first ECO round.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 30, 70 um
     - Run 31, 35 um
     - Run 28, none
   * - Mouth buffers at placement
     - 513
     - 506
     - 509
   * - Setup after placement, slow
     - +0.412 ns
     - +0.319 ns
     - +0.453 ns
   * - Register insertion and skew at slow, tree stage
     - 2.715 to 3.231 ns, 0.516 ns
     - 2.681 to 3.262 ns, 0.582 ns
     - 2.628 to 3.340 ns, 0.712 ns
   * - Setup and hold after the tree stage
     - +0.232 ns, +0.015 ns
     - +0.106 ns, +0.000 ns
     - +0.094 ns, +0.049 ns
   * - Global route: overflow, setup repair, worst setup on route estimates
     - 0, none needed, +0.16 ns
     - 0, 21 endpoints repaired, +0.01 ns
     - 0, +0.042 ns
   * - Detailed route
     - 0 violations, 14 minutes
     - 0 violations, 15 minutes
     - 0 violations, 15 minutes
   * - ECO round 1 judgement on extraction
     - setup +0.099 ns, hold -0.045 ns, 43 slew pins
     - setup -0.270 ns, hold -0.086 ns, 95 slew pins
     - setup -0.458 ns, hold -0.150 ns, 95 slew pins
   * - ECO round 1, cells changed and time of the whole round
     - 546, 14 minutes
     - 544, 13 minutes
     - 638, stopped after 2 hours 20 minutes

Run 30's ECO rounds:

.. code-block:: text

   ECO round 1, before repair: setup 0.099 ns, hold -0.045 ns, 43 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: repair.
   ECO round 2, before repair: setup 0.008 ns, hold -0.050 ns, 20 slew (over 0.97 ns), 2 load and 0 fanout misses, 0 SRAM pin misses, 6 pin cells over 60 um: repair.
   ECO round 3, before repair: setup 0.177 ns, hold 0.045 ns, 2 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 6 pin cells over 60 um: return pin cells.
   ECO round 4, before repair: setup 0.174 ns, hold 0.031 ns, 2 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: repair.
   ECO round 5, before repair: setup 0.174 ns, hold 0.051 ns, 0 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: clean.

The rounds changed 546, 128, 25 (with 8 pin cells returned to their bands) and 14 cells, and
took 14, 9, 8, 8 and 1 minutes: 40 minutes for the ECO, against 65 in six rounds for release
1.2's run 26. Every detailed route of the rounds reached 0 violations within a few minutes.

Run 30 then went through the final stage, the views and the sign-off command:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 410 s
           error drop/VDD: power.sources: ['TopMetal1', 61.48, 1571.7] lies on no wire of VDD
           error drop/VSS: power.sources: ['TopMetal1', 23.68, 1571.7] lies on no wire of VSS
   SIGNOFF FAIL etamine_sld (not signed off): 27 passed; failed: ir; open: rebuilt, record; not applicable: lock, frozen, levels, faults

Setup closed with +0.104 ns and hold with +0.041 ns in every mode, DRC and LVS were clean,
and power was 22.69 mW (8.55 mW of clock). The drop check failed because the die was
2,352.48 x 1,580.04 um, not the 2,356.80 x 1,583.82 um fixed at RTL freeze, so the
TopMetal1 straps ended 3.78 um short of the feed points. ``flow/floorplan.py`` sized the
core from the synthesized netlist, and the BIST mend's netlist has 0.007 mm2 less logic
(0.618 mm2), so runs 28 to 31 all had the smaller outline. Commit ``5c01b79`` keeps the
frozen core of 2,336.64 x 1,561.14 um for any netlist and reports the netlist's own
utilization in it (51.7%). Run 30 is therefore not a release.

Runs 32 and 33
--------------

Run 32 is ``make signoff`` of ``5c01b79`` (the 70 um strip in the frozen outline) on a copy
of run 30's build, so synthesis was reused and every later stage ran again, on 8 threads.
Run 33 ran beside it on other cores with a 35 um strip, as a fallback, and was stopped after
its second ECO round, since run 32 was ahead on every figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 32, 70 um
     - Run 33, 35 um
   * - Mouth buffers at placement
     - 514
     - 520
   * - Setup after placement, slow
     - +0.269 ns
     - +0.050 ns
   * - Register insertion and skew at slow, tree stage
     - 2.687 to 3.173 ns, 0.486 ns
     - 2.767 to 3.472 ns, 0.705 ns
   * - Setup and hold after the tree stage, hold delay cells
     - +0.187 ns, +0.049 ns, 514
     - +0.038 ns, +0.007 ns
   * - Global route: overflow, worst setup on route estimates
     - 0, +0.03 ns after repair at 15 endpoints
     - 0, +0.01 ns after repair at 2 endpoints
   * - Detailed route
     - 0 violations, 12 minutes
     - 0 violations, 13 minutes
   * - ECO round 1 judgement on extraction
     - setup -0.316 ns, hold -0.070 ns, 71 slew pins
     - setup -1.103 ns, hold -0.135 ns, 74 slew pins
   * - ECO round 1, cells changed and time
     - 600, 14 minutes
     - 599, 15 minutes

Run 32's ECO rounds:

.. code-block:: text

   ECO round 1, before repair: setup -0.316 ns, hold -0.070 ns, 71 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: repair.
   ECO round 2, before repair: setup 0.131 ns, hold 0.017 ns, 15 slew (over 0.97 ns), 1 load and 0 fanout misses, 0 SRAM pin misses, 3 pin cells over 60 um: repair.
   ECO round 3, before repair: setup 0.159 ns, hold 0.033 ns, 3 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 3 pin cells over 60 um: return pin cells.
   ECO round 4, before repair: setup 0.191 ns, hold 0.033 ns, 3 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: repair.
   ECO round 5, before repair: setup -2.280 ns, hold 0.050 ns, 3 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: repair.
   ECO round 6, before repair: setup 0.031 ns, hold 0.050 ns, 3 slew (over 0.97 ns), 0 load and 0 fanout misses, 0 SRAM pin misses, 0 pin cells over 60 um: repair.
   ECO: the last round's repairs are not judged on extracted wires

The rounds changed 600, 42, 17 (with 6 pin cells returned), 14, 8 and 3 cells and took 14,
11, 4, 9, 5 and 5 minutes. Two things went wrong in them:

- Round 4's hold repair left three ``sg13g2_dlygate4sd3_1`` in series on a fanout tree
  (``fanout14698``, ``wire14704``, ``wire14703``), 3.1 ns of delay on the path to
  ``u_reference.g_word_slot[2].column_bit``, so round 5 judged setup at -2.280 ns and
  repaired it. Round 6's three changes were not judged by the ECO.
- The three slew misses of rounds 3 to 6 are one net, the scan hop from
  ``u_reference.next_low[101]`` to ``u_bist.macro_bist_bit_mask[16]``, 435 um to the south.
  Round 1 put a repeater (``route_eco1_114348``) 113 um from the driver, but the repeater
  takes every load except antenna diodes, and ``ANTENNA_290`` stood beside the far load,
  so the driver's side still reached it (1.08 ns at the diode, 1.02 ns at the driver). Repair
  cannot move a diode, and the route repeaters skip a net that has one already.

Commit ``d2958fa`` adds a stage after the ECO (``flow/eco_trim.tcl``): it extracts the ECO's
last database, removes the antenna diodes on every net over 0.97 ns, routes those nets again
and repeats the antenna repair. On run 32 it found that one net, removed ``ANTENNA_290``, and
routed clean with no antenna violation:

.. code-block:: text

   ANTENNA_290/A                           0.97    1.08   -0.11 (VIOLATED)
   route_eco1_114348/A                     0.97    1.02   -0.05 (VIOLATED)
   u_reference.next_low[101]$_DFF_P_/Q     0.97    1.02   -0.05 (VIOLATED)
   ECO trim: 1 nets over 0.97 ns of slew, 1 antenna diodes on them removed.

The final stage, views and sign-off of run 32 ran on that database.

Its sign-off, with ``views/`` and ``runs/signoff.csv`` still release 1.2's and listed in
``signoff/pending``, left only those two open:

.. code-block:: text

   SIGNOFF OPEN etamine_sld (not signed off): 28 passed; open: rebuilt, record; not applicable: lock, frozen, levels, faults

Setup closed with +0.194 ns (func, slow) and hold with +0.045 ns (fast) in every mode, the
worst data slew was 0.844 ns, the port-register skew 0.317 ns, the drop 0.20% on VDD and
0.23% on VSS, power 22.67 mW with 8.47 mW of clock, and DRC, LVS, antennas and routing were
clean. The scan shift through the 8 chains, the four-state reset check and the floorplan
check of the final layout passed, every SRAM input driven from within 41.1 um and every
output registered within 50.7 um. Run 32 is release 1.3 (``doc/release.rst``).

Run 34 is ``make signoff`` from a clean checkout of ``812da57`` with an empty ``build/``, on
8 threads (6 for the clock tree). ``812da57`` differs from ``50b3665`` in ``README.md``,
``doc/`` and ``runs/`` alone, so its RTL, constraints and flow are release 1.3's. It took 1
hour 52 minutes: synthesis under 1 minute, floorplan and placement 11, clock tree 1, global
route 4.5, detailed route 13, the ECO 51, the diode trim 4.5, the final stage 4, then the
views, the sign-off command and the own checks 22. The netlist after synthesis and the
databases after placement, clock tree, detailed route and the final stage have the same MD5
as run 32's, and the GDS differs from run 32's only in the dates of its library and
structure headers (1 ``BGNLIB`` and 266 ``BGNSTR`` records, same length). It printed:

.. code-block:: text

   SIGNOFF PASS etamine_sld: 30 passed; not applicable: lock, frozen, levels, faults

with the figures of run 32 (setup +0.194 ns, hold +0.045 ns, 62,793 placed cells), and the
scan shift, four-state reset and floorplan checks of the final layout passed; make returned
success. The ``lock`` check does not apply in a checkout without the limits' source beside it.

Not checked: the margin in the corridor beyond these runs.
