Trial placement on the planned floorplan
========================================

Commit ``1c106c6``, ``make place`` on 8 threads, about 8 minutes from synthesis. Scan
insertion and stitching by location, no timing repair before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - Core
     - 2,327.52 x 1,553.58 um, 51.9% at the start, 56.3% placed
   * - Placement density (40 um bins)
     - highest 0.61, 90th percentile 0.48
   * - Channels behind REF 0 and REF 2
     - 153.4 and 154.9 um
   * - Scan chains
     - eight of 642 or 643 flip-flops
   * - Setup, slow corner, func
     - WNS -3.82 ns, TNS -370 ns, 242 failing endpoints
   * - Hold, ideal clocks
     - -0.43 ns
   * - Trial global route
     - overflow 5,223

The worst paths, from ``3_detailed_place.rpt``::

    Startpoint: u_reference.select_columns[15]$_DFF_P_
    Endpoint: g_lane[8].u_lane.stage1_dots[6]$_DFF_P_
       1.05    1.34 ^ fanout7708/X (sg13g2_buf_1)
       1.74    3.07 ^ fanout7707/X (sg13g2_buf_1)
       1.09    4.17 ^ fanout7706/X (sg13g2_buf_1)

The path groups, worst first: the stall from ``u_output`` to the clock-gate enables of every
unit (-3.82 to -1.69 ns), the select register to the lanes' popcount registers (-3.72 ns over
112 endpoints), and the reference store's column input to the select register and the band
(-2.09 and -1.52 ns). The stall logic is four gates. Most of its delay is in chains of the
smallest buffers that electrical repair left on a net that crosses the die. The popcount
paths combine about 5.5 ns of adders with a select bit that fans out to nine lanes spread over
a millimetre.

The global route overflow lies over the map memory (2,240), over REF 2 (1,988) and in the
narrow gap between the west and middle macro columns. The nets there are mostly the BIST and
reference buses: six 64-bit read-data buses that converge on the ``bist_dout`` register, the
BIST address, data and mask buses to every macro, and the reference write bus.

What followed:

- Timing repair at placement, as a scripted step of the flow.
- In the RTL, the lane's popcount split into two stages and one select register copy for each
  group of four lanes, and the band's column input registered earlier.
- The per-unit reset copies kept apart in synthesis, since synthesis had merged them and one
  lane's copy drove logic in the window buffer.
- A routing corridor between the macro columns and a look at the BIST bus routes.

The picture of this run is not kept. The run after the fixes is in the next record.
