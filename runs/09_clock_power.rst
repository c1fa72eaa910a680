Clock power
===========

Release 1.1 spent 19.5 of its 33.9 mW in the clock network (run 13, sign-off's power on the
sustained workload at typical). Sign-off's power by instance put 15.2 mW of it in 1,929
``sg13g2_buf_16`` named by the tree builder, and another 3.6 mW in its 184 delay buffers,
also ``sg13g2_buf_16``. An ``sg13g2_buf_16`` that switches on every cycle takes 15 to 20 uW at
typical. The tree at run 13's tree stage had 22 to 25 levels from the pin, mostly chains of
``sg13g2_buf_16`` with a fanout of one or two, and 297 mm of clock nets by half perimeter.

Every trial below starts from a placed database and builds the tree once, without the
repair that follows it in the flow. Power is the flow's estimate on placement parasitics at
typical, with the activity of run 13's sign-off workload read by pin name, and each buffer
below a gate given its gate's activity. On run 13's own tree this estimate gave 19.3 mW for
the clock and 33.7 mW in all, against sign-off's 19.5 and 33.9 mW. Arrivals are at the slow
corner, and hold endpoints are those failing at the fast corner before repair.

Tree builder settings
---------------------

On the placement of run 13, with ``clk`` at x = 2,240 um:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 16 10 14

   * - Tree
     - Clock (mW)
     - Total (mW)
     - Insertion, skew (ns)
     - Hold endpoints
     - Worst clock-pin slew (ps)
   * - Run 13's settings
     - 19.2
     - 33.6
     - 2.77 to 3.35, 0.58
     - 1,018
     - 419
   * - Buffers of 2, 4 and 8, root buffer of 16
     - 16.1
     - 30.4
     - 2.96 to 3.53, 0.56
     - 842
     - 418
   * - Root and trunk buffers of 4, no dummy loads
     - 8.2
     - 22.5
     - 3.53 to 4.37, 0.85
     - 1,309
     - 524
   * - The same with ``clk`` at x = 1,760 um
     - 8.2
     - 22.5
     - 3.44 to 4.28, 0.85
     - 1,305
     - 524

The root buffer setting of the tree builder is used for every trunk buffer of every gated
tree (805 ``sg13g2_buf_16`` in the second row), so small buffers had to be forced there too.
``-balance_levels`` and ``-delay_buffer_derate 0.5`` changed nothing in the last two rows.
The small-buffer tree met the power target on its own but left leaf nets of 300 to 600 um
with four to six registers (up to 524 ps of clock-pin slew at slow), an insertion of up to
4.4 ns and more hold endpoints than before. Moving the pin shortened the insertion by
0.09 ns.

Split gates
-----------

Copies of each gate near each group of its registers, placed at the group's centre and
built by the tree builder with the small-buffer settings:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Groups
     - Gates
     - Clock (mW)
     - Total (mW)
   * - None
     - 108
     - 8.2
     - 22.5
   * - At most 32 registers within 250 um
     - 764
     - 13.0
     - 27.4
   * - At most 8 registers within 120 um
     - 1,562
     - 21.1
     - 35.6

The widest gates are open in few cycles of the workload (``u_reference.u_current_gate``
0.3%, ``u_next_low_gate`` and ``u_next_high_gate`` 0.4%, ``u_bist.u_request_gate`` under
0.01%), so their trees seldom switch. Every copy's clock pin and the root net up to it
switch on every cycle, and the tree builder puts a root buffer on every copy's net. A
leaf buffer ahead of each group of eight registers, with the tree builder above them, gave
15.0 mW for the same reason. The gates stay single.

Scripted tree
-------------

``flow/clock_tree.tcl`` builds the tree that ``doc/specification.rst`` describes: leaves of
at most eight sinks within 100 um, branch levels up to each gate, equal stages below every
gate by pads, root levels and a trunk, each buffer sized for its load. Trials with ``clk``
at x = 1,760 um:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 16 10 14

   * - Tree
     - Clock (mW)
     - Total (mW)
     - Insertion, skew (ns)
     - Hold endpoints
     - Worst clock-pin slew (ps)
   * - Built, not trimmed
     - 7.0
     - 21.3
     - 1.94 to 2.95, 1.00
     - 404
     - 125
   * - Early branches padded to the latest branch
     - 8.0
     - 22.3
     - 2.62 to 3.25, 0.63
     - 650
     - 125
   * - Early branches padded to the mean of all sinks
     - 7.5
     - 21.8
     - 2.34 to 2.95, 0.61
     - 507
     - 125

Without pads the small gates' registers came about 0.6 ns before the widest gates' (a gate
with two registers has one leaf and pads at one spot, a gate with 648 registers four levels
of long nets), and the worst register on a port path stood 0.42 ns from the mean arrival.
Padding to the latest branch cost 1 mW and gave 650 hold endpoints against 404. Padding to the mean brought the worst
port register to 0.34 ns from the mean, against sign-off's 500 ps. This is the tree of
commit ``415122a``.

Run 14
------

Run 14 is the flow of commit ``415122a`` from synthesis, with ``clk`` at x = 1,749 to
1,759 um, on 8 threads (6 for the tree). Synthesis to global route took 32 minutes, of which
the tree stage took 1 and global routing 14, most of it in hold repair.

From ``4_cts_clock.rpt``::

    Slow corner, registers: 5620 sinks, insertion 2.349 to 3.075 ns (mean 2.587), skew 0.726 ns, at most 0.488 ns from the mean of all sinks.
    Slow corner, macros: 6 sinks, insertion 2.570 to 2.761 ns (mean 2.656), skew 0.191 ns, at most 0.174 ns from the mean of all sinks.
    Worst clock-pin slew over both corners: 124 ps at u_peak.second_tree[166]$_DFF_P_/CLK.
    Slow setup: WNS 0.045 ns, TNS 0.00 ns, 0 failing endpoints. Fast hold: WNS 0.049 ns, 0 failing endpoints.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At the tree stage, after repair
     - Run 13
     - Run 14
   * - Clock buffers
     - 2,082 ``sg13g2_buf_16`` on clock nets, 27 ``sg13g2_buf_8``, 453 dummy loads
     - 2,426 ``sg13g2_buf_2``, 345 ``sg13g2_buf_4``, 151 ``sg13g2_buf_8``, 71 ``sg13g2_buf_16``
   * - Clock nets, half perimeter
     - 297 mm
     - 253 mm
   * - Insertion at slow, registers
     - 2.77 to 3.39 ns
     - 2.35 to 3.08 ns
   * - Register skew at slow
     - 0.62 ns
     - 0.73 ns
   * - Worst clock-pin slew at slow
     - 106 ps
     - 124 ps
   * - Hold delay cells
     - 961
     - 1,080
   * - Setup, hold after repair
     - +0.180, +0.048 ns
     - +0.045, +0.049 ns
   * - Clock power, estimate
     - 19.3 mW
     - 7.5 mW
   * - Power in all, estimate
     - 33.7 mW
     - 21.8 mW

Global routing had no overflow (Metal2 53%, Metal3 51%). Its hold repair found 804
endpoints, most of them SRAM data and BIST inputs, whose hold time at the slow corner is near
1 ns, added 621 delay cells (1,701 in all, 61,330 cells) and took 833 seconds. Setup at global route was +0.06 ns, with 35 hold endpoints left
for the ECO.

Run 14's ECO was stopped. Its first round judged the routed database at the 0.97 ns design
rule and inserted repeaters on the nets into the SRAM leaf buffers, and the next round's
extraction showed transitions up to 4.5 ns behind those repeaters, since their new nets had
had no extracted wires when repair sized them. Repair at the end of the flow could not build
what these nets needed, so the feeds below were moved to placement.

Runs 15 to 19
-------------

The databases, logs and commits of runs 15 to 19 did not survive the machine that ran them,
and their flow changes are in run 20's flow. The figures below come from the notes kept
while they ran.

- Runs 15 and 16 built feed buffers at placement, one for each group of leaf buffers on a
  net that crosses the die, and judged the slews at global route. Together with the
  repeaters and splits that repair then made (about 1,100 feeds, 490 splits and 300
  ``sg13g2_buf_8`` repeaters, 4.5% of the cell area), no net into a leaf buffer was over
  0.97 ns at global route.
- Run 17 added a second version of the tree, with the trunk along REF 3 and branches
  trimmed to the register mean, to the feeds. Hold repair at global route stopped with
  ``GRT-0232``, held at SRAM data inputs whose hold time at the slow corner is near 1 ns.
- Run 18 put the exclusive region over the pin bands back, on the first version of the tree,
  and global routing passed without ``GRT-0232``. It was not taken further.
- Run 19 clocked the macros 0.8 ns ahead of the register mean and ran to the final layout and
  a full sign-off, which failed with 26 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run 19, sign-off
     - Figure
   * - Power on the sustained workload, typical
     - 21.95 mW, of which 7.59 mW is the clock (goals 26 and 10 met)
   * - Setup, hold
     - +0.064 ns, +0.010 ns
   * - Static IR drop
     - 0.22%
   * - Placed cells, cell area
     - 62,586, 953,670 um2
   * - ``clocks``
     - failed: port registers under ``u_bist.u_request_gate`` 0.79 ns from the mean; register
       skew 1.34 ns routed, against 0.66 ns at the tree stage
   * - ``electrical``
     - failed: 30 pins over 0.97 ns, on ``test_mode`` (1.281 ns), one ``sg13g2_nand3_1``
       output and the SRAM read-data registers
   * - ``check-floorplan``
     - failed: 5 read-data registers over 60 um from their pins, the worst 141 um

ECO rounds 3 to 6 of run 19 each found the same 30 slews and changed nothing. Case analysis
holds ``test_mode`` at 0 in the flow, and repair skips a net that is constant, together with
the logic that the constant reaches. The read-data registers had been moved off their band
by legalization, and the round that returns pin cells waited for a round with clean slews,
which never came. Run 20 releases ``test_mode`` for slew repair at every stage and returns
pin cells once setup, hold and loads are clean.
