Placed timing and global route overflow closed
==============================================

Commit ``6ab1f7d`` (RTL of ``7911563``), ``make place groute`` on 8 threads: synthesis 47 s,
floorplan 25 s, placement 9 minutes (6 of them electrical repair), global route trial 2.4
minutes.

Timing
------

The first placement missed by 3.82 ns, mostly in chains of ``sg13g2_buf_1`` that electrical
repair built under the kit's limits of 2.5 ns and 0.3 pF. The flow's own SDC now sets a
maximum transition of 0.75 ns. That alone took the placed WNS to about -0.1 ns. A scripted
setup repair after detailed placement, with a margin of 0.3 ns, closes the rest. It also
removes chains of three or more rebuffer cells and repairs again; none have appeared.
Sign-off keeps the kit's limits. In the RTL, the lanes count in three-row groups, the select
register has one copy for each group of four lanes, and the band's column bit is registered a
phase early (commit ``7911563``).

The stall is now a sized tree to 194 endpoints. Its worst path arrives at 6.15 ns with 2.89 ns
of slack, inside the 7 ns budget, so the stall flop needs no copies.

From ``3_groute.rpt``::

    Global route trial: overflow 0. Slow setup on route estimates: WNS 0.062 ns, TNS 0.00 ns, 0 failing endpoints.

The worst placed endpoints are the window buffer's lead counter (+0.33 ns, +0.06 ns on route
estimates), where a decode of the back's word position fans out through five buffer levels, the
select copies (+0.35 ns), where the rotation select spends 1.8 ns in fanout trees, and the
reference read-data registers (+0.57 ns), which are bound by the macro's clock-to-output and
already sit at the pins.

Congestion
----------

The global router treats every SRAM as blocked on Metal2 to Metal5, so the west column is a
stack of walls whose three gaps can only be reached from the east. The overflowing nets were
the reference write bus into REF 2, the BIST write data, mask and address buses to the west
column, the REF 0 and REF 2 read-data outputs, ``map_read_data``, ``diff_read_data`` and
``bist_dout``, all squeezed through the 40 um gap between the macro columns.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 12

   * - Run
     - Change
     - Placed WNS
     - Overflow
   * - 02
     - planned floorplan, no repair
     - -3.82
     - 5,223
   * - 03a
     - corridor of 150 um, slew limit, repair
     - +0.07
     - 2,173
   * - 03b
     - and soft blockages over the channels
     - +0.15
     - 32
   * - 03c
     - channels of 165 and 165 um, setup margin 0.3 ns
     - +0.39
     - 34
   * - 03d
     - and a placement region for ``u_bist``
     - stopped
     -
   * - 03e
     - channels of 150 and 160 um
     - +0.25
     - 0
   * - 03
     - channels of 140 and 160 um (146 and 166 um on the row grid)
     - +0.33
     - 0

Run 03d stopped in global placement (GPL-0305). In this OpenROAD a placement region counts
every blockage of the core, the keep-out and the soft blockages, against its own area, which
gave a negative target density, so the region was dropped. A trial with channels of 130 and
165 um gave 9 of overflow. The final run reproduced 03 exactly.

What was not checked
--------------------

The router needed all 30 of its extra iterations to clear the last overflow. The opening of
the logic between the diff and map memories is at 100% at the strap column and the south
channel at 99.5%, so an RTL change can bring overflow back, and ``make groute`` runs in CI. The
``bist_dout`` register is placed about 1.3 mm from its pins, with 2.7 ns of port slack. No
clock tree, detailed route, hold repair or sign-off run has been made.
