BIST through a functional reset
===============================

Cause
-----

The ``bist_reset`` bench run (``tb/README.rst``) holds ``rst_n`` low for 20 cycles while BIST
requests continue, one per edge, and pulses it for 12 cycles while ``bist_men`` is low and
the other BIST pins change. On the ``sld_bist`` of release 1.2 it fails:

.. code-block:: text

   ERROR cycle 23869: writes through a reset, macro 2: 20 of 30 words wrong, first word 5 (address 245) is 0426932e1e2439ef, expected 413f8fe9a89c0688
   ERROR cycle 23963: writes through a reset, macro 5: 20 of 30 words wrong, first word 5 (address 205) is 355c55f243ab0a63, expected 2be14c774f9a0540
   ERROR cycle 24003: bist_dout of macro 1 left the read data in 26 cycles without a read, first after edge 12, rst_n low from edge 6
   ERROR cycle 24038: bist_dout of macro 2 left the read data in 25 cycles without a read, first after edge 7, rst_n low from edge 1
   ERROR cycle 24072: bist_dout of macro 3 left the read data in 26 cycles without a read, first after edge 6, rst_n low from edge 0
   ERROR cycle 24107: bist_dout of macro 4 left the read data in 4 cycles without a read, first after edge 7, rst_n low from edge 1
   ERROR cycle 24141: bist_dout of macro 5 left the read data in 26 cycles without a read, first after edge 6, rst_n low from edge 0
   ERROR cycle 24209: reads through a reset, macro 0: 20 of 30 words wrong, first word 5 (address 505) is caaa19b5ba03521b, expected d84b1d5bc7e435cb
   BENCH FAIL

``u_bist`` takes the synchronized reset, and its reset copy cleared ``memory_enable``,
``read_sampled`` and ``read_returned`` on every edge of the reset, so the requests sampled
from edge 4 to edge 23 of a 20-cycle reset never reached a macro. The reset copy also opened
the request and ``bist_dout`` clock gates, so ``bist_dout`` loaded the read data that
``bist_sel`` pointed at on every edge of the reset, without a read. The ``bist`` run gave a
read request at the third edge of a reset but left its data unchecked, and passed.

Fix
---

Commit ``fe1ec3a`` gates the reset of these three registers and both gate openings with the
second ``bist_en`` stage, so the reset acts on them only while BIST is inactive. The
``bist_reset`` run passes on it, with the ten other runs, at 16 lanes and at 8. The mutant
draw of the changed RTL catches 30 of 30 mutants and 19 of 20 in control logic; the
survivor is the ``head_valid_next`` mutant of ``sld_input`` listed in ``tb/README.rst``.
Synthesis gives 41,303 logic cells, against 41,308 before.

The RTL was frozen at ``7911563``, so the change needs a new layout. The outline, floorplan
scripts, constraints and flow are those of release 1.2 (``80ae66e``).

Run 28
------

Run 28 is ``make signoff`` from a clean checkout of ``fe1ec3a`` with an empty ``build/``, on
8 threads (6 for the clock tree). Up to detailed routing it went as release 1.2's run 26
did, in 36 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 28 (``fe1ec3a``)
     - Run 26 (release 1.2)
   * - Logic cells after synthesis (``logic_cells``)
     - 41,303
     - 41,308
   * - Mouth buffers at placement
     - 509
     - 508
   * - Setup after placement, slow
     - +0.453 ns
     -
   * - Register insertion at slow, tree stage
     - 2.628 to 3.340 ns
     - 2.643 to 3.169 ns
   * - Register skew at slow, tree stage
     - 0.712 ns
     - 0.526 ns
   * - Hold delay cells, tree stage
     - 455
     - 463
   * - Setup after the tree stage, slow
     - +0.094 ns
     -
   * - Global route overflow, setup on route estimates
     - 0, +0.042 ns
     -
   * - Detailed route
     - 0 violations, 15 minutes
     - 0 violations, 17 minutes
   * - ECO round 1 judgement on extraction
     - setup -0.458 ns, hold -0.150 ns, 95 slew pins
     - setup -0.878 ns, hold -0.101 ns, 109 slew pins

Round 1 of the ECO changed 638 cells (206 hold delay cells, 254 buffers, 115 resized
flip-flops). Its detailed route, which routes again every net of a changed cell, started
at 15,541 violations and took 71 minutes to reach 0, against about 15 minutes for the
whole of round 1 in run 26. The antenna repair then added 107 diodes, and the route after
it stood at 79 violations after a further 70 minutes, its last iterations 10 to 15 minutes
each on one busy thread. The run was stopped there, 3 hours 10 minutes after it started,
since six rounds at that pace would not end in the time left.

The cause was traced on a copy of the database after round 1's repair. A detailed route
with a marker report after every iteration put 731 of the 2,136 markers of its third
iteration in the 100 um square from (800, 600) to (900, 700) um. A second trial, which
destroyed every signal wire and kept the guides, put 492 of the 645 markers of its fourth
iteration in the square from (750, 600) to (850, 700) um, and its iterations were as slow.
That is the south end of the middle pocket's mouth, at the corner of the map memory
(``u_window.u_map_mem``, the column's macro between the south and middle pockets), where the
pocket's mouth buffers stand among dense logic and the nets from the south pocket come round
the map memory's east end. Round 1 placed only five cells there (362 cells against 357, with
1,860 pins in 90 x 100 um), but its repair buffers in the south pocket (``wire14652`` to
``wire14657``) give new nets to the mouth buffers, and the incremental global route sent
them through the corridor. Run 28's global route had reported overflow there before its
extra iterations cleared it. Run 26 had the same structure and routed its ECO rounds in 10
to 21 minutes, so the margin there is small and depends on the placement.

Run 29: mouth buffers over twelve columns
-----------------------------------------

The mouth buffers of ``flow/pockets.tcl`` stand in six columns from 4 to 34 um east of the
mouth, and run 28's placement held that strip at 74% utilization at the middle pocket
(66% and 67% at the others) against about 50% just east of it. Run 29 is a trial on a
copy of run 28's build, with the buffers spread over twelve columns (4 to 70 um) and no
other change, from placement through the first ECO round.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 29 (trial)
     - Run 28
   * - Utilization 0 to 35 um east of the middle pocket's mouth, placed
     - 63%
     - 74%
   * - Setup after placement, slow
     - +0.215 ns
     - +0.453 ns
   * - Setup after the tree stage, register skew
     - +0.041 ns, 0.712 ns
     - +0.094 ns, 0.712 ns
   * - Global route overflow, setup on route estimates
     - 0, +0.04 ns
     - 0, +0.042 ns
   * - ECO round 1 judgement on extraction
     - setup -0.380 ns, hold -0.116 ns, 91 slew pins
     - setup -0.458 ns, hold -0.150 ns, 95 slew pins
   * - Round 1 detailed route, violations after iterations 0 to 6
     - 15,054, 2,324, 1,835, 721, 605, 320, 296
     - 15,541, 2,532, 2,136, 1,061, 788, 700, 697

The route improved but stayed slow, its iterations again bound by one thread. The round's
first detailed route reached 0 violations in 44 minutes (71 in run 28). The route after the
antenna repair (56 nets, 78 in run 28) went 2,174, 401, 268, 179, 156, 145, 144, 143 in its
first eight iterations (run 28: 3,700, 574, 412, 242, 202, 198, 198, 136), and the trial was
stopped there, 1 hour 34 minutes after it started. A replay with a marker report after each
iteration put 663 of the 721 markers of the fourth iteration east of the map memory
(``u_window.u_map_mem``, the column's macro between the south and middle pockets), at x 790
to 850 um and y 440 to 700 um, and run 28's trials put 540 of 645 there. The crowding is in
that corridor, which carries the nets that go round the map memory's east end between the
two pockets, more than at the buffers. The spread is not part of the flow. The next run
needs fewer cells in that corridor, so that its tracks are free for those nets, before the
ECO routes there. No final layout of the current RTL exists.

The layout of this RTL is run 32, release 1.3 (``runs/12_mouth_corridor.rst``).
