Releases
========

Release 1.3
-----------

Release 1.3 of Etamine-SLD is commit ``50b3665`` (local tag ``v1.3``). It holds the RTL of
``fe1ec3a``, which is the frozen RTL of ``7911563`` with the BIST mend in
``rtl/sld_bist.sv``, the outline of RTL freeze, the flow of ``d2958fa`` and the hand-off
views of run 32 under ``views/``. It is signed off: the sign-off command passes and so do the
project's own checks of the final layout. The changes from 1.2 are:

- the BIST mend: requests given while ``rst_n`` is low in BIST reach the macros, and
  ``bist_dout`` holds its read data through the reset (``runs/11_bist_reset.rst``), with the
  bench's ``bist_reset`` run;
- a hard placement blockage over the corridor east of the map memory's end, and the pocket
  mouth buffers beside it placed east of it (``flow/floorplan.py``, ``flow/pockets.tcl``);
- the outline held at its frozen size for any netlist (``flow/floorplan.py``);
- a stage after the ECO that removes antenna diodes stranded on nets over the slew limit
  and routes those nets again (``flow/eco_trim.tcl``).

The layout is a new run of the whole flow from the synthesized netlist. No metal-only ECO
or patch of release 1.2's layout was made for the mend, so none is kept.

Release run
~~~~~~~~~~~

Run 32 built every stage but synthesis, which it reused by its input hash from run 28's
empty-``build/`` start, on 8 threads (6 for the clock tree), from a checkout of ``5c01b79``
whose flow files were moved to those of ``d2958fa`` between the ECO and the final stage (the
trim stage is new, and the stamps reran no earlier stage). Its sign-off left open only the
views (``rebuilt``) and ``runs/signoff.csv`` (``record``), which ``signoff/pending`` listed.
With ``views/`` from ``make views-commit``, ``runs/signoff.csv`` from ``signoff run
--record`` and ``signoff/pending`` emptied, the sign-off of the same build printed ``SIGNOFF
PASS etamine_sld: 30 passed; not applicable: frozen, levels, faults, record``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff run``
     - ``SIGNOFF PASS``, 30 passed
   * - Scan shift through the 8 chains of the final layout
     - pass, 8 chains of 702 and 703 flops, 723 shift cycles
   * - Four-state reset check of the final netlist
     - pass
   * - Floorplan and SRAM pin band check of the final layout
     - pass, every SRAM input driven from within 60 um (worst 41.1 um), every output
       registered within 60 um (worst 50.7 um)
   * - ``signoff/pending``
     - empty
   * - Wall time of ``make signoff``
     - 20.5 minutes on 8 threads, on run 32's stages; run 32 itself took 1 hour 47 minutes
       from the floorplan to the end of its own checks

``make signoff`` then ran from a clean checkout of ``50b3665``, which holds those views,
figures and the empty list, on 8 threads, with ``build/`` holding run 32's stages. Their
input hashes matched, so no flow stage ran again. The views were rebuilt, the sign-off
command ran in full, and the project's own checks ran on the final layout. It printed
``SIGNOFF PASS etamine_sld: 30 passed; not applicable: lock, frozen, levels, faults``, and
make returned success.

Run 34 is ``make signoff`` from a clean checkout of ``812da57`` with an empty ``build/``, on 8
threads. ``812da57`` differs from ``50b3665`` only in ``README.md``, ``doc/`` and ``runs/``.
Every stage ran, in 1 hour 52 minutes. The synthesized netlist and the databases after
placement, clock tree, detailed route and the final stage have the same MD5 as run 32's, and
the GDS differs only in the dates of its headers. It printed ``SIGNOFF PASS etamine_sld: 30
passed; not applicable: lock, frozen, levels, faults``, the project's own checks of the final
layout passed, and make returned success.

The figures of release 1.3 against those of 1.2 and 1.1 are in the README. The layout
picture is ``runs/layout.png``; release 1.2's is ``runs/layout_1_2.png`` and release 1.1's
``runs/layout_1_1.png``.

Release 1.2
-----------

Release 1.2 of Etamine-SLD is commit ``5222ead`` (local tag ``v1.2``). It holds the frozen RTL of
``7911563`` and the outline of release 1.1, the flow of ``80ae66e``, and the hand-off views
of run 26 under ``views/``. It is signed off: the sign-off command passes and so do the
project's own checks of the final layout. The changes from 1.1 are in the flow:

- the clock tree of ``doc/specification.rst`` (clock tree section), built by
  ``flow/clock_tree.tcl`` in place of the tree builder, with review rows R28 to R35 in
  ``doc/design_review.rst``;
- feed buffers at the SRAM leaf groups, and the split of every data net across the west
  column's pockets at their mouths (``flow/pockets.tcl``), at placement and in the ECO;
- in the ECO, the fanout count without antenna diodes, and a repeater halfway along the
  route of each net that the extracted wires show over the slew limit
  (``flow/route_repeaters.tcl``);
- the design limit of 0.97 ns on data slews in the sign-off SDC of each mode, and the
  power goals (clock at most 10 mW, total at most 26 mW) in ``signoff/etamine_sld.toml``.

Release 1.2 has one known defect, mended in release 1.3. BIST requests given while ``rst_n`` is low, from the
third or fourth edge of the reset to a few edges after it, do not reach the macros, and
``bist_dout`` loads read data without a read while ``rst_n`` is low. The RTL of ``fe1ec3a`` mends it, and the
bench's ``bist_reset`` run shows the difference (``runs/11_bist_reset.rst``).

Release run
~~~~~~~~~~~

Run 26 built every stage from an empty ``build/`` on 8 threads (6 for the clock tree): the
stages through detailed routing from a clean checkout of ``748d1eb``, and the ECO, final
stage, views and sign-off after its checkout moved to ``80ae66e``, whose changes touch the
ECO's inputs only (the stamps reran no earlier stage). The sign-off command of that
``make signoff`` failed only where the checkout still held release 1.1's files: the views
(``rebuilt``), ``runs/signoff.csv`` (``record``), and the ``signoff/pending`` row for the
slews, which sign-off rejected because nothing failed under it (``electrical``). The scan,
reset and floorplan checks of the final layout passed. With ``views/`` from
``make views-commit``, ``runs/signoff.csv`` from ``signoff run --record`` and
``signoff/pending`` emptied, the sign-off of the same build printed ``SIGNOFF PASS
etamine_sld: 29 passed; not applicable: lock, frozen, levels, faults, record``, and
``signoff run --only lock`` passed in the working checkout.

``make signoff`` then ran from a clean checkout of ``5222ead``, which holds those views,
figures and the empty list, on 8 threads, with ``build/`` holding run 26's stages. Their
input hashes matched, so no flow stage ran again; the views were rebuilt, the sign-off
command ran in full, and the project's own checks ran on the final layout. It took 25.9
minutes and printed ``SIGNOFF PASS etamine_sld: 30 passed; not applicable: lock, frozen,
levels, faults``; make returned success. The ``lock`` check compares the locked limits only
where their source sits beside the checkout, and passed in the working checkout.

Run 27, ``make signoff`` from a clean checkout of ``80ae66e`` with an empty ``build/`` and no
change to the checkout while it ran, took 140 minutes on 8 threads and rebuilt a final
database with the SHA-1 of run 26's; its sign-off differed from release 1.2's only in the
items that compare release 1.1's views, figures and open items. No ``make signoff`` of
``5222ead`` itself from an empty ``build/`` has run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff run``, the only level
     - ``SIGNOFF PASS``, 30 passed
   * - Views rebuilt equal to ``views/``
     - pass
   * - Scan shift through the 8 chains of the final layout
     - pass, 8 chains of 702 and 703 flops, 723 shift cycles
   * - Four-state reset check of the final netlist
     - pass
   * - Floorplan and SRAM pin band check of the final layout
     - pass, every SRAM input driven from within 60 um (worst 53.9 um), every output
       registered within 60 um (worst 54.4 um)
   * - ``signoff/pending``
     - empty
   * - Wall time of ``make signoff``
     - 25.9 minutes on 8 threads, on run 26's stages; run 26 itself took 43 minutes to
       detailed routing and 94 from the ECO to the end of sign-off, on a machine shared
       with other runs

Release 1.2's figures stand beside release 1.3's in the README, and its layout picture is
``runs/layout_1_2.png``.

Release 1.1
-----------

Release 1.1 of Etamine-SLD is commit ``71d8f02``. It holds the frozen RTL of ``7911563``,
the flow that built run 13, and the hand-off views of run 13 under ``views/``. It is signed
off: the sign-off command passes and so do the project's own checks of the final layout.
The change from 1.0 is in the ECO only (``flow/eco.tcl``, ``flow/pin_return.tcl``): a round
of its own returns the SRAM pin cells that legalization had moved away from their pins, and
the rounds after it repair and judge what that moved. The RTL, constraints, floorplan and
every stage up to detailed routing are those of 1.0.

``make signoff`` ran from a clean checkout of ``71d8f02`` on 8 threads. Its ``build/``
held run 13's stages, whose input hashes matched, so the flow stages were not run again.
The views were rebuilt, the sign-off command ran in full, and the project's own checks ran on
the final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff run``, the only level
     - ``SIGNOFF PASS``, 30 checks passed
   * - Views rebuilt equal to ``views/``
     - pass
   * - Scan shift through the 8 chains of the final layout
     - pass
   * - Four-state reset check of the final netlist
     - pass
   * - Floorplan and SRAM pin band check of the final layout
     - pass, every SRAM pin within 60 um of its cell (worst 54.5 um)
   * - ``signoff/pending``
     - empty
   * - Wall time of ``make signoff``
     - 21.0 minutes on 8 threads

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 13 (1.1)
     - Run 12 (1.0)
   * - Setup, slow corner
     - +0.138 ns
     - +0.025 ns
   * - Hold, fast corner
     - +0.031 ns
     - +0.035 ns
   * - ``bench_cycles_per_pixel``
     - 4.0
     - 4.0
   * - ``bench_stall_throughput_pct``
     - 73.1, output bit-exact against the model
     - 73.1, bit-exact
   * - Placed cells, utilization
     - 61,330, 61.3%
     - 61,303, 61.3%
   * - Power on the sustained workload, typical
     - 33.9 mW, of it 19.5 mW clock
     - 33.9 mW, 19.5 mW clock
   * - Static IR drop
     - 0.37% (4.48 mV)
     - 0.37% (4.48 mV)
   * - SRAM pin cells over 60 um from their pins
     - 0
     - 40

The views changed from 1.0 in their Liberty timing only (183, 178 and 196 entries at slow,
typical and fast); the LEF abstract is the same. The README of that commit lists the targets with their limits, and
the known weaknesses.

Release 1.0
-----------

Release 1.0 of Etamine-SLD is commit ``516fd1c``. It holds the frozen RTL of ``7911563``, the
flow that built run 12, and the hand-off views of run 12 under ``views/``. The commits after
it up to ``17b4ec0`` change documents only.

What was signed off
~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean checkout of ``516fd1c`` on 8 threads (6 for the clock
tree). Its ``build/`` held run 12's stages, whose input hashes matched, so the flow stages were
not run again. The views were rebuilt, the sign-off command ran in full, and the project's own
checks ran on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff run``, the only level
     - ``SIGNOFF PASS``, 30 checks passed
   * - Views rebuilt equal to ``views/``
     - pass, ``make views`` in 3.5 minutes
   * - Scan shift through the 8 chains of the final layout
     - pass
   * - Four-state reset check of the final netlist
     - pass
   * - Floorplan and SRAM pin band check of the final layout
     - fail, 26 inputs and 14 outputs over 60 um (worst 109.7 um)
   * - Wall time of ``make signoff``
     - 23.6 minutes on 8 threads

The floorplan check is the project's own, and at 1.0 it stayed open in ``signoff/pending``
after three attempts (``runs/07_closure.rst``). By the project's rule release 1.0 was
therefore not signed off; release 1.1 closes the item. Every SRAM pin meets its own slew and load limits in sign-off, so the misses do
not reach the macros' electrical limits.

At 1.0 the flow from RTL to the GDS took about two and a quarter hours on 8 threads. Run 12 was
built in two parts: its stages up to detailed routing are run 10's, which a clean build of
``17d7134`` reproduced exactly, and its ECO, final stage, views and sign-off ran in the
working checkout of ``15e3545``. The flow files of ``15e3545`` and ``516fd1c`` are the same.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 12
   * - Setup, slow corner
     - +0.025 ns
   * - Hold, fast corner
     - +0.035 ns
   * - ``bench_cycles_per_pixel``
     - 4.0
   * - ``bench_stall_throughput_pct``
     - 73.1, output bit-exact against the model
   * - Placed cells, utilization
     - 61,303, 61.3%
   * - Power on the sustained workload, typical
     - 33.9 mW, of it 19.5 mW clock
   * - Static IR drop
     - 0.37% (4.48 mV)

The README of that commit lists the targets with their limits, and the known weaknesses.
