First full synthesis and the lane count
=======================================

Commit ``1c106c6``, ``make synth`` (ORFS Yosys with ABC_AREA, flat, slow and fast libraries),
with ``LANES = 16``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Count
     - Note
   * - Cells without buffers
     - 42,340
     - logic area 0.610 mm2
   * - Buffers from ABC
     - 39,864
     - removed at the floorplan and rebuilt by repair
   * - Flip-flops
     - 5,167
     - 5,137 become scan flip-flops; the two synchronizer stages stay plain
   * - Clock gates
     - 104
     - all instantiated in the RTL
   * - Macros
     - 6
     - 1.242 mm2

The units' own trial syntheses (typical library, no buffering) split the count as follows:
16 lanes at about 1,300 cells each (two 81-bit popcounts of about 750 cells and a 7 x 11
multiplier of about 325), the reference store 5,400, the peak 2,900, the dot extractor and the
window buffer 2,100 each, and the periphery 1,560.

Lane count
----------

The plan estimated 31,000 cells at 16 lanes and allows 8 or 16. At 16 lanes the design
synthesizes to 42,340 cells. At 8 lanes the lanes shrink by about 10,400 cells and the select
logic by a little more, which gives roughly 31,000, but a pixel then takes eight cycles. The
throughput target of at most 4.0 cycles per pixel (``bench_cycles_per_pixel``) can only be met
with 16 lanes, so we keep ``LANES = 16``. Sign-off's size bar, 1.5 times the planned 31,000
cells, is 46,500 logic cells without buffers and ties, which leaves room for the count.
