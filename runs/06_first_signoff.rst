First sign-off on a routed GDS, and the ECO rounds
==================================================

Run 06 is the first full ``signoff run`` on a routed GDS, every check in every mode
(``func``, ``shift``, ``capture``) at the slow, typical and fast corners. It used the flow of
commit ``8f03078`` (``make signoff`` on 8 threads: clock tree 2 minutes, global route 8,
detailed route 15, final stage and GDS 5). The sign-off command then took 2 hours 6
minutes, and DRC was the last check to finish. The design is flat, so flat timing across a
hierarchy does not apply.

Run 06
------

The verdict was ``SIGNOFF FAIL``: 25 checks passed, and antenna, slack, clocks and electrical
failed. From the tool::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net7677 on Metal3 at fanout7685/A (ratio 259.33, at most 200.00)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 110 pins over; worst u_reference.u_ref_mem_0.u_macro/A_BIST_BM[25] 1.059 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_reference.u_ref_mem_2.u_macro/A_DOUT[26] 104 fF (at most 64)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.55539 ns, u_reference.target_rotation[1]$_SDFF_PP0_/Q to u_reference.select_columns[168]$_DFF_P_/D; 13 of 12748 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.17624 ns, u_reference.g_read_data[0].read_data[55]$_DFF_P_/Q to u_reference.next_low[55]$_DFF_P_/D; 213 of 12746 endpoints miss
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 301.66 ps (at most 150), u_reference.g_read_data[2].read_data[16]$_DFF_P_/CLK; 5 of 5620 pins over
    PASS  drc          3 of 3 items passed, 7585 s
    PASS  lvs          11 of 11 items passed, 1034 s

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 06
   * - Placed cells, utilization
     - 58,642, 60.0%
   * - Wire length, router violations
     - 4.31 m, 0
   * - Power on the workload (typical)
     - 32.3 mW, of it 18.1 mW clock
   * - Static IR drop, worst rail
     - 0.34% (4.05 mV)
   * - Setup, func, slow
     - -0.555 ns
   * - Hold, fast, every mode
     - -0.176 ns
   * - Clock-pin slew at typical
     - 301.7 ps
   * - DRC markers, LVS
     - 0, clean

Every miss rests on extracted wires that the placement and global-route parasitics did not
show. The five slow clock pins are read-data registers of REF 2 that the placer put north of
the map memory while their leaf buffer sits south of it, so the leaf route passes around the
macro. The SRAM pin misses are long nets from the BIST registers (``A_BIST_BM``) and
read-data outputs loaded with an antenna diode at each gate (``A_DOUT``). The hold misses
follow a clock tree whose extracted insertion delays differ from the estimate by up to
0.3 ns on branches with long unbuffered wires. The scan shift and the four-state reset check
were not run on this database.

Fixes
-----

- An ECO stage on the routed database (``flow/eco.tcl``). The layout is extracted in a
  session of its own with the kit's rules, capacitance scaled by 1.12 and 0.88 as sign-off
  does, because extraction rewrites the routed wires and detailed routing then stops with
  ``DRT-1010 Unsupported non-orthogonal wire`` on nets at the SRAM pins (seen once). The
  ECO then buffers distant clock sinks again, repairs slew, setup and hold against those
  parasitics, legalizes only new and resized cells, and routes the changed nets again.
- The SRAM abstracts give gate areas on their inputs, so antenna repair covers those nets,
  and the 2,080 diodes at SRAM pins and at the gates behind SRAM outputs were dropped.

Run 07, one ECO round
---------------------

Commit ``66c6b67``, from global route on. Before the ECO the slow setup was -0.832 ns and
hold -0.126 ns. The ECO placed 10 clock-leaf buffers, repaired 436 nets, closed setup to
+0.076 ns and placed 272 hold buffers, and 653 cells changed. Sign-off, all checks except
DRC:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 06
     - Run 07
   * - antenna
     - 1 net
     - pass
   * - clocks
     - 5 pins at 301.7 ps
     - pass
   * - hold, every mode and corner
     - -0.176 ns
     - pass
   * - setup, func, slow
     - -0.555 ns, 13 endpoints
     - -0.957 ns, 7 endpoints
   * - electrical, slew at slow
     - 110 pins, 1.059 ns
     - 106 pins, 2.439 ns

The new misses are the ECO's own. Nets that it creates have no extracted parasitics in its
session, so repair saw their wires as free, and a ``sg13g2_buf_1`` repeater at x = 924 um
drove 280 fF to ``u_window.u_map_mem.u_macro/A_BIST_BM[26]`` at 2.44 ns. The worst setup path
now runs from ``u_reference.upcoming_column[0]`` to ``g_word_slot[2].column_bit`` over rerouted
wires.

The project's own checks on run 07:

- ``check-scan``: 8 chains of 702 and 703 flops hold all 5,618 scan flops, shift simulated.
- ``check-reset-xprop`` on the final netlist fails. ``s_axis_tready`` and ``m_axis_tvalid`` are
  known after reset, but ``scan_out[3:0]`` are unknown, because those chains end on registers
  without reset. The synthesized netlist, whose ``scan_out`` are tied low, passes.
- ``check-antenna`` (the kit's antenna deck made strict about diodes) finds 94 markers at 20
  gate locations inside the SRAMs, worst ratio 225.5 on Metal4 against 200. These are the
  SRAM inputs that lost their diodes.

Run 08, two ECO rounds
----------------------

Commit ``3b77507``. The ECO runs twice and leaves out ``sg13g2_buf_1`` and ``sg13g2_buf_2``.
The first round repaired 436 nets and placed 279 hold buffers. Before the second round, on
the first round's wires extracted, setup was -0.246 ns and hold +0.041 ns. It resized 26
cells, added 4 buffers and 14 hold buffers, and 47 cells changed. ``make final`` took 22
minutes from the routed database, both rounds included. Sign-off without DRC took 10 minutes,
and DRC, as at a release without the kit's extra rules, 13 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Run 06
     - Run 07
     - Run 08
   * - setup, func, slow
     - -0.555 ns
     - -0.957 ns
     - +0.033 ns
   * - hold, every mode and corner
     - -0.176 ns
     - +0.002 ns
     - +0.048 ns
   * - clock-pin slew at typical
     - 301.7 ps
     - 61.3 ps
     - 60.9 ps
   * - electrical, SRAM pins over slew at slow
     - 110, 1.059 ns
     - 106, 2.439 ns
     - 103, 1.129 ns
   * - electrical, SRAM outputs over 64 fF
     - 14
     - 9
     - 7
   * - antenna, routing, LVS
     - 1 net, clean, clean
     - clean
     - clean
   * - DRC
     - clean
     - not run
     - clean

From the tool::

    FAIL  electrical   10 of 28 items passed
            fail slew/func/slow_1p08V_125C: 103 pins over; worst u_window.u_map_mem.u_macro/A_BIST_BM[17] 1.129 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_reference.u_ref_mem_3.u_macro/A_DOUT[44] 81.18 fF (at most 64)
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 763 s
    SIGNOFF FAIL etamine_sld (not signed off): 27 passed; failed: electrical

The ECO sees the SRAM pin misses (``A_BIST_BM[17]`` at 1.13 ns against 0.60), but repair
buffers a net along its Steiner tree, while the routes to the SRAM pins pass around the
macros, so its buffers do not bring the slew down. On the final layout ``check-scan`` passes
(8 chains of 702 and 703 flops), ``check-reset-xprop`` fails as in run 07, and the strict
antenna deck finds 84 markers at 18 SRAM input gates, worst ratio 225.5 against 200 (842 s
on 6 threads).

A run 09 was started with a buffer just outside every SRAM pin whose extracted slew passed
0.45 ns or whose load passed 55 fF (251 buffers in the first round). Its first detailed
route converged slowly, from 725 to 625 to 533 violations in the first rounds, with the new
buffers crowding the macro edges, and it was not finished in this session. The script is
not part of the flow.

Next
----

- A buffer just outside every SRAM pin whose extracted slew or load is over the limit, so
  that the detour is driven by a standard cell.
- Diodes again at the SRAM inputs only, not at the gates behind SRAM outputs, whose load broke
  the ``A_DOUT`` capacitance limit.
- The scan stitcher should end every chain on a flop with reset.
- Placement of the read-data registers at their macro's pins, so that no leaf or data route
  passes around a macro.
