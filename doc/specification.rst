Etamine-SLD specification
=========================

Etamine-SLD decodes depth from a structured-light camera. Each frame arrives as rows of 640
pairs of 10-bit pixels, one taken with the dot emitter on and one with it off. We extract the
projected dots, match a 9x9 window of the dot map against a stored reference pattern over 64
disparities, and send one 16-bit depth word per pixel. The block is a flat hard macro in IHP
SG13G2 with one clock at 103 MHz (9.71 ns), about 31,000 cells and six SRAM macros.

What the ports show is specified in ``interface.rst``. This document describes how the block
produces it: the units, the memory layouts, the frame and row handling, the stall, clocking,
reset, scan, BIST, the floorplan and the timing budgets.

Rate and lanes
--------------

With ``LANES`` correlation lanes a pixel takes ``P = 64 / LANES`` cycles, which we call a
slot. ``LANES`` is a parameter of the top, 8 or 16. We build with 16, so a slot is 4 cycles
and the block decodes 25.75 Mpixel/s, 100.6 frames/s at 640x400. The choice is recorded in
the run records with the cell counts that decided it.

Every unit keeps its own copy of the phase counter. Each copy is cleared by the unit's reset
and counts from 0 to ``P - 1`` on every cycle without stall, so the copies never differ.
Slots start at phase 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Input
     - ``sld_input``
     - Two-entry skid buffer, packet parser, register access, reference writes, row padding
   * - Dot extractor
     - ``sld_dot``
     - Difference, 3x3 local maximum, centroid, dot marks, difference memory
   * - Window buffer
     - ``sld_window``
     - Dot-map ring in SRAM, ring handshake, 9x9 query window and its count
   * - Reference store
     - ``sld_reference``
     - Four reference memories, row prefetch, 9-row band, column select for each phase
   * - Correlation lane
     - ``sld_lane``
     - One disparity per cycle: AND-popcount, reference count, weight and product
   * - Peak and subpixel
     - ``sld_peak``
     - Best score, neighbours, offset, confidence, valid, depth word
   * - Output
     - ``sld_output``
     - Two-entry output buffer, read responses, the stall
   * - Registers
     - ``sld_registers``
     - Configuration, status, frame settings, read data
   * - BIST access
     - ``sld_bist``
     - BIST port registers, ``bist_en`` stages, memory guard, ``bist_dout``

The wrappers ``sld_clock_gate``, ``sld_reset_sync``, ``sld_sram_1024x64`` and
``sld_sram_256x64`` hold the kit cells and macros.

Pipeline
--------

The pipeline has a front and a back. The front is the input and the dot extractor, which
take one pixel per slot and write dot marks into the dot-map ring. The back is the window
buffer's read side, the reference store, the lanes and the peak, which produce one depth word
per slot. Front and back advance in the same slots but decide separately whether a slot
carries a pixel. The front waits for input pixels and for room in the ring. The back waits
until the dot-map rows that its window needs are final.

Dot extractor
~~~~~~~~~~~~~

While row ``y`` of the frame arrives, the extractor evaluates centers in row ``y - 1``. The
3x3 register window holds columns ``x - 2`` to ``x`` of rows ``y - 2`` to ``y``, so in the
slot of pixel ``x`` it judges the center at column ``x - 1``. The center at column 639 needs
the zero column 640 and is judged in the first slot of the next row, where the incoming
column is held aside for one slot. At the second slot the window is cleared and loaded with
columns 0 and 1 at once. No slot is lost at a row boundary.

When a row of an open frame has ended and the next row's first pixel is not waiting, the
extractor judges column 639 at once, in a slot without input, and records that it is done.
The next row's first slot then takes its pixel and holds it aside without judging. The marks
of that slot complete the newest row in the ring, so the back can finish its own row without
further input. This matters for register reads: a read response waits for the end of a row
of depth words, and a second read is executed only once the first response has entered the
output buffer, so without the early judgement two reads between rows of a frame would stop
the stream. In the gapless case the first pixel is always waiting and nothing changes.

The difference memory (``u_dot.u_diff_mem``, 256x64) keeps rows ``y - 2`` and ``y - 1``. A
word holds three columns of both rows, 10 bits each, so a row takes 214 words. Word ``w`` is
read into the window ahead of column ``3w`` and is written with the three new differences of
row ``y`` once column ``3w + 2`` has arrived (column 639 for the last word, which holds it
alone), into the half that held row ``y - 2``. The half that a row uses alternates from row to
row and is written with the bit mask.

A center's mark is computed as in ``interface.rst`` and sent to the window buffer as a
column offset, a row offset and a valid bit. No mark can fall outside the frame, because a
row or column outside it has a difference sum of zero and the centroid never moves toward
it.

Frame ends
~~~~~~~~~~

Row ``H - 1`` of a frame is judged while the next row arrives, with the row below it read
as zero. When the next frame's row 0 follows at once, the extractor judges the old frame's
last row in those same slots, with the new row as its zero row, and no slot is lost. When no
pixel is waiting at the first slot after a frame's last row, the extractor runs a drain row
without input, so the last rows of a frame leave the pipeline without further input. The
drain row takes 641 slots, or 640 when the next frame's first pixel is waiting at its end,
since that pixel's first slot judges column 639.

A frame is closed by its last-row flag, by row 399, or by the first row of the next frame.
In each case the extractor treats the last received row as row ``H - 1``.

The extractor also runs a drain row when the next frame's first pixel is waiting but the back
has not started the frame that is ending. For frames of six rows or fewer the back starts
only after the row below the frame is final, and the front may not start the next frame
before that, so a merged row would wait forever. When the back finishes a frame that ended
with a drain row, it skips the drain's ring row and takes its words out of the lead, so the
next frame's rows line up again.

Window buffer
~~~~~~~~~~~~~

The dot-map memory (``u_window.u_map_mem``, 256x64) is a ring of eleven row slots. A word
holds five columns of all eleven slots (55 bits), so a row takes 128 words, and marks are
written with the bit mask, never by read-modify-write.

While the front is in row ``g``, centers of row ``g - 1`` mark rows ``g - 2`` to ``g``. Marks
for row ``g`` are collected for each word and written as a whole five-bit group, which
clears the bits of row ``g - 11`` that held that slot. Marks for rows ``g - 2`` and
``g - 1`` set single bits. The back reads rows ``g - 10`` to ``g - 2`` for the window of row
``g - 6``.

A ring of ten slots, as first planned, cannot work. Rows ``g - 2`` and ``g - 10`` would share
a memory word with the newest row ``g``. The back must read a word after the last mark of
row ``g - 2`` reaches it, and before row ``g`` overwrites row ``g - 10`` in it, and both
happen in the same write. The eleventh slot separates them.

The back prepares pixel ``x`` of row ``y`` from word ``w = (x + 4) div 5`` of ring rows
``y - 4`` to ``y + 4``, and from word 0 at ``x = 0``. A bit of row ``r`` in word ``w`` can be
set by centers in rows ``r - 1`` to ``r + 1`` and columns ``5w - 1`` to ``5w + 5``. The last
of these, center ``(5w + 5, r + 1)``, is judged in front row ``r + 2``, and the group write of
word ``w`` follows in the next slot. So the back may read word ``w`` of row ``y`` only after
the front has written group word ``w`` of row ``y + 6``. When the frame ends at row
``H - 1 <= y + 4``, the rows below it read as zero, and front row ``H`` (the merged or drain
row) takes the place of row ``y + 6``. The group write of word ``w`` in front row ``g``
clears the slot of row ``g - 11``, which back row ``g - 7`` still reads as its top row. So the
front may write group word ``w`` of row ``y + 7`` only after the back has read word ``w`` of
row ``y``.

One counter keeps both rules. The lead ``L`` counts group words written by the front minus
words read by the back, at 128 words to a row. With ``k = min(6, H - y)``, the back reads a
word when ``L >= 128 k + 1``. It reads word 0 of a row only when ``L >= 128 k + 2``, so that
word 1 is final too and the row runs without a gap. The front judges a center only while
``L < 896``. In columns, the front leads by at least six rows and nine columns plus two
slots, and by at most seven rows and nine columns. In steady state the row-start rule fixes
the lead at six rows and 12 columns (3,852 slots), and a frame's first back slot comes 3,854
slots after its first pixel is taken. Assertions in the window buffer check both rules from
the ring and word positions directly, independently of ``L``.

At a frame end the back needs only the front's drain of that frame, so it finishes the frame
while the front is already in the next one. The front starts a new frame only after the back
has started the previous one, which binds only for frames of six rows or fewer.

The 9x9 query window shifts one column per slot, taking column ``x + 4`` from a staged word.
Its dot count is updated with it. At the first pixel of a row the window is cleared and
columns 0 to 4 are loaded at once from word 0, and the count is taken from them, so a row
starts without a gap. The window and count go to the lanes through one register copy for
each group of four lanes. The copies are kept apart in synthesis so that each can be placed
next to its group.

Reference store
~~~~~~~~~~~~~~~

Four 1024x64 memories (``u_reference.u_ref_mem_0`` to ``_3``) hold the 640x400 pattern.
Row ``r`` lies in memory ``r mod 4`` at word ``(r div 4) * 10 + c div 64`` for column ``c``.
Loads always write whole words, with the bit mask tied high.

Nine prefetch registers hold the current 64-column word of rows ``y - 4`` to ``y + 4``, and
nine more hold the next word, read during the previous 64 pixels. A band of 9 rows by 72
columns (``x - 67`` to ``x + 4``) shifts one column per slot and takes column ``x + 4`` from
the prefetch registers. Like the query window, the band is cleared and loaded with columns
0 to 4 at the first pixel of a row. Word 0 of the next row's nine rows is read during the
last four pixels of a row, which need no new columns. Rows outside 0 to 399 read as zero.

Each memory's read data is registered at its pins, and the memories are read nine times per
64 pixels, at most three times for each fetch, in cycles 2 to 4 after the slot starts. The
prefetch registers are indexed by memory and read step rather than by band row, and the
rotation by ``y mod 4`` is applied where a column enters the band, which saves a 4:1
multiplexer on 576 bits.

A reference load between frames can replace word 0 of the next frame's row 0 after it was
prefetched. The store therefore fetches that word again in an idle slot after reset and
after every reference write. This needs the frame's first back pixel at least two slots
later, and the ring handshake gives about 3,854.

In each phase ``p`` a select register picks band columns ``LANES * p`` to
``LANES * p + LANES + 7`` for the lanes. Lane ``k`` scores disparity ``d = LANES * p + k``
from columns ``k`` to ``k + 8`` of the selection. The selection for group ``p`` is registered
at the end of phase ``p - 1`` (group 0 at the end of the previous slot), and the lanes score
it in phase ``p``, while the query window of the same slot is still in place.

The selection is registered in one copy for each group of four lanes. Copy ``g`` holds columns
``4g`` to ``4g + 11`` of the selection, has its own clock gate and is kept apart in synthesis so
that it can be placed at its group. The bit of the current word that enters the band is picked
by a 64:1 multiplexer and registered at the end of phase ``P - 2``. The choice of word, the row
mask and the rotation by ``y mod 4`` follow that register, because the last read of a fetch can
land at that same edge.

Correlation lanes
~~~~~~~~~~~~~~~~~

A lane counts ``popcount(Q AND R)`` and ``popcount(R)`` over each group of three rows in its
first stage. In its second it adds the three counts of each and reads ``W(n)`` from a table of
82 entries, and in its third it forms the 14-bit product. An 81-bit popcount alone is about ten
adder levels, so it is split across the first two stages. ``lane_score`` of group ``p`` is
valid in phase ``p + 3``, and the depth word is pushed in cycle ``P + 7`` of its slot.

Peak and subpixel
~~~~~~~~~~~~~~~~~

The peak unit takes ``LANES`` scores per cycle. It keeps the best score so far with its
disparity, the score before it and, where the best was the last of its group, a flag to take
the score after it from the next group. Ties keep the lower disparity. After the last group
it computes the offset by comparing ``|4 (sR - sL)|`` with one to four times the
denominator, so no divider is needed. It then forms the depth word, marks the first word of
a frame and the last word of a row, and issues it to the output buffer.

Output
~~~~~~

The output buffer holds two words. Depth words enter it from the peak unit and read
responses from the registers, between rows. The buffer's count is the only state that sees
``m_axis_tready``.

Frame settings
~~~~~~~~~~~~~~

The registers copy ``DOT_THRESHOLD``, ``MIN_DOTS`` and ``CONF_SHIFT`` into a frame set when
the input accepts a first-row header. The dot extractor takes the frame set at the first
pixel of its frame, and the peak unit takes ``MIN_DOTS`` and ``CONF_SHIFT`` from the dot
extractor during the back's slot (0, 0) of the same frame. Each pixel takes its validity
and confidence shift in its own slot and carries them down the pipeline, so the last pixels
of a frame, still in the lanes during the next frame's slot (0, 0), keep their own
settings. A frame's last row is judged
during the next frame's row 0, after that frame's first pixel has loaded new settings, so
the extractor keeps a second threshold that takes the frame's copy at every row start and
therefore follows one row behind. Because the front starts a frame only after
the back has started the previous one, each frame is judged with the settings of its own
header.

Stall
-----

The stall is a function of the output buffer's count alone, asserted when the buffer holds
two words. It freezes every pipeline register through its clock gate, every SRAM enable and
every phase counter in the next cycle. The output buffer and ``s_axis_tready`` run on
through a stall. Clock gating carries the freeze, so no register has an enable multiplexer
for it.

The input skid buffer, its count and ``s_axis_tready`` also run on through a stall, so a
word offered in the first stalled cycle is still taken. The response register of the output
unit is separate from the two-entry buffer, and a response, once started, is sent before any
depth word in the buffer. A depth word that arrives in the same cycle waits in the buffer.

This is a single-cycle path from the east edge to every clock-gate enable on the die. Its
budget is in the timing section.

Clocks, reset and scan
----------------------

There is one clock, ``clk``. Every register group of every unit has its own clock gate
(``sld_clock_gate`` around ``sg13g2_slgcp_1``), whose test enable is ``scan_en``. A gate
opens on stall-free cycles in which its group loads.

The reset synchronizer samples ``rst_n`` with two flip-flops, without asynchronous reset.
Its output, ORed with the BIST hold, is the pipeline reset. Each unit registers its own copy
of the pipeline reset and ORs that copy into every clock-gate enable of the unit, because a
synchronous reset cannot act through a closed gate. Every functional flip-flop has a
synchronous reset or none. ``s_axis_tready`` and ``m_axis_tvalid`` take their reset from
the pipeline reset itself, one cycle ahead of the units, so no word is accepted or offered
on the edge where the units enter reset.

The minimum reset length follows from this chain: two synchronizer edges, one edge for the
unit copies and one edge with the gates open, four cycles in all. ``interface.rst`` asks for
eight, which leaves margin for the metastable first stage.

In test mode ``rst_n`` drives the pipeline reset directly. Scan insertion replaces every
flip-flop but the two of the synchronizer with a scan flip-flop and stitches eight chains by placement, balanced to within
one flip-flop. No chain ends on the synchronizer's first stage. Each ``scan_out`` pin is its
chain's last flip-flop ANDed with ``scan_en``. Outside shift the last flip-flop holds
functional data that may be unknown after reset, so the gate keeps the pin low there, as in
the RTL, where the scan outputs are tied low.

Clock tree
----------

The clock enters at the ``clk`` pin at the west end of the south pin range (x = 1,749 to
1,759 um). REF 2 and REF 3 cover the south edge west of it, so this is the point of the edge
nearest the registers' centroid (1,328, 734 um) from which the trunk reaches the logic
without crossing a macro. In release 1.1 the pin stood at x = 2,240 um.

Every register except four is behind one of the 108 clock gates. The four ungated
registers are the two synchronizer flip-flops and two reset copies. Flat synthesis merges
the equal reset copies of the units into ``u_bist.reset_copy`` and
``g_lane[8].u_lane.reset_copy``, so every unit's reset comes from a register that loads on
every edge, whatever its unit's gates do. The four share the root net with the twelve clock
pins of the macros (``A_CLK`` and ``A_BIST_CLK`` of each).

The tree is built by ``flow/clock_tree.tcl`` and not by the tree builder. Every register
and macro clock pin sees the same stages from the pin:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Stage
     - Cells
     - Loads
   * - Trunk
     - Repeaters at most 400 um apart, north from the pin and then across to the root
       buffer, so that the trunk does not cross REF 3
     - One
   * - Root levels
     - Three. A buffer at the centre of each group of at most eight loads within a half
       perimeter of 500, 1,500 and 4,000 um
     - Gates and ungated chains
   * - Gate
     - ``sg13g2_slgcp_1``, placed by the placer among its registers
     - One buffer
   * - Pads
     - One buffer after every gate, and one more for each branch level that its branch
       lacks against the deepest branch
     - One
   * - Branch levels
     - Up to three. Groups of at most eight within 400, 1,200 and 4,000 um
     - Buffers
   * - Leaves
     - Groups of at most eight registers within 100 um
     - Registers

The kit allows a fanout of 8 on every net, clocks included, which sets the group size. The
ungated registers get a leaf buffer for each group and a chain of buffers at it that stands
in for the gate, its pads and its branch levels, so no dummy load is used for balance. The
macros' clock pins get leaf buffers without a chain and are trimmed to stand 0.8 ns ahead
of the registers (below). The pin bands give the clock pins no leaf buffer of their own.

Each buffer is sized for what it drives, its pins and 0.145 fF/um over 1.2 times the half
perimeter of its net: ``sg13g2_buf_2`` up to 30 fF, ``sg13g2_buf_4`` up to 60 fF,
``sg13g2_buf_8`` up to 120 fF and ``sg13g2_buf_16`` above. A full leaf (eight clock pins of
2.9 fF and 100 um of wire, about 41 fF) takes an ``sg13g2_buf_4``, and a pad, which drives
one buffer beside it, an ``sg13g2_buf_2``. Only the trunk and the upper levels of the
widest gates need an ``sg13g2_buf_16``.

After the build the arrivals are estimated at the slow corner on placement parasitics, and
pads even them out towards a target. The target is the mean arrival over the registers,
raised where the latest leaf of port registers stands more than 0.15 ns after it. Sign-off
holds every register on a port path within 500 ps of the mean at every corner, and routing
moved arrivals by up to 0.3 ns against this estimate, so no port register may start near the
limit. A port register is one that an input other than ``clk``, ``scan_en`` and
``test_mode`` reaches through logic, or one that reaches an output through logic. A branch
whose mean arrival is earlier than the target gets pads at its gate, one for each pad delay
(0.08 to 0.09 ns for an ``sg13g2_buf_2`` at the slow corner), and a leaf that is still two
pads early gets pads at its input, a leaf of port registers from one pad. Late branches are
left as they are. The SDC is then read again with the tree built, so that port budgets
count from the mean clock arrival, and slew, setup and hold are repaired in that order.

The macro leaves are padded to 0.8 ns before the target. The SRAMs' hold time at the slow
corner is near 1 ns on the data and BIST inputs. With the macros on the registers' mean,
hold repair at global route found 804 failing endpoints in run 14 and stopped with
``GRT-0232`` in run 17.
The early clock costs the SRAM inputs 0.8 ns of setup, where the address has about 5 ns to
spare, and gives the read path the same 0.8 ns.

Small buffers carry most of the saving. In release 1.1 the tree builder put an
``sg13g2_buf_16`` on every stage, 2,082 of them for 5,632 clock pins, and these took 15.2 of
the 19.5 mW of the clock at typical (run 13, sign-off's power by instance). An
``sg13g2_buf_16`` that switches on every cycle takes 15 to 20 uW there.

The gates are not split. Most of the widest gates are open in few cycles of the sustained
workload (``u_reference.u_current_gate`` 0.3%, ``u_next_low_gate`` and ``u_next_high_gate``
0.4%, ``u_bist.u_request_gate`` under 0.01%), so their branches seldom switch, while a copy
of a gate near each group of its registers switches its clock pin, and the root net up to
it, on every cycle. A closed ``sg13g2_slgcp_1`` takes about 2.5 uW at typical. On the
placement of release 1.1, with the tree builder and small buffers, copies for groups of at
most 32 registers within 250 um (764 gates) raised the clock power from 8.2 to 13.0 mW, and
groups of at most 8 within 120 um (1,562 gates) to 21.1 mW.

The figures below are the flow's estimates on placement parasitics at the clock tree stage
(``4_cts_clock.rpt``), with power on the sustained workload's activity at typical. The
worst register on a port path stood 0.28 ns from the mean arrival in run 14, against
sign-off's 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Release 1.1 (run 13)
     - First build (run 14)
     - With the trim of this section (run 21)
   * - Clock buffers
     - 2,112 ``sg13g2_buf_16``, 27 ``sg13g2_buf_8``, 453 dummy loads
     - 2,426 ``sg13g2_buf_2``, 345 ``sg13g2_buf_4``, 151 ``sg13g2_buf_8``, 71 ``sg13g2_buf_16``, no dummy load
     - 2,848 ``sg13g2_buf_2``, 344 ``sg13g2_buf_4``, 151 ``sg13g2_buf_8``, 71 ``sg13g2_buf_16``, no dummy load
   * - Insertion delay at slow, registers
     - 2.77 to 3.39 ns
     - 2.35 to 3.08 ns
     - 2.64 to 3.17 ns
   * - Register skew at slow
     - 0.62 ns
     - 0.73 ns
     - 0.53 ns
   * - Macros against the registers' mean
     - not recorded
     - 0.07 ns later
     - 0.82 ns earlier
   * - Worst clock-pin slew at slow
     - 106 ps
     - 124 ps
     - 124 ps
   * - Hold delay cells after repair
     - 961
     - 1,080
     - 465
   * - Clock power, typical
     - 19.3 mW
     - 7.5 mW
     - not estimated; 7.59 mW at sign-off on run 19's final layout

BIST
----

``sld_bist`` registers every BIST pin. ``bist_en`` passes two stages, and the second drives
the macros' ``A_BIST_EN``. While either stage is set the pipeline is held in reset. The
macro takes ``A_BIST_EN`` at a clock edge and allows no access at the edge before, at and
after the one that takes a new value. Two more stages follow the second, and every ``A_MEN``
and ``A_BIST_MEN`` is held at 0 while any two neighbouring stages differ. The stages have no
reset, so a reset alone never moves the macros in or out of BIST mode. The reset clears the
request and read-return registers, and opens the request and ``bist_dout`` clock gates, only
while the second stage is clear, so a pulse on ``rst_n`` in BIST loses no request and leaves
``bist_dout`` alone. In test mode ``A_BIST_EN`` and every memory enable are held at 0.

Every macro has a full 64-bit read-data register without reset. While BIST is active these
registers load on every cycle, whatever the stall, and ``bist_dout`` is the selected
register, registered once more at the pin. ``A_BIST_CLK`` is on the clock tree with
``A_CLK``, and ``A_DLY`` is tied to 1.

Unit connections
----------------

Every unit has ``clk``, ``reset`` (the pipeline reset), ``stall`` and ``scan_en``. The other
connections are listed below. Pulses last one cycle, and a pulse is never given in a stalled
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Meaning
   * - ``pixel_valid``, ``pixel_on[9:0]``, ``pixel_off[9:0]``, ``pixel_x[9:0]``,
       ``pixel_row_first``, ``pixel_row_last``
     - input, dot
     - The next pixel of the current row is ready, with its column and whether its row is
       row 0 or the last row of the frame. Padding pixels of a short row are ready at once.
       Held until taken
   * - ``pixel_take``
     - dot, input
     - The dot extractor takes the pixel
   * - ``frame_threshold[9:0]``, ``frame_min_dots[6:0]``, ``frame_conf_shift[3:0]``
     - registers, dot
     - Frame set copied at the last accepted first-row header
   * - ``front_min_dots[6:0]``, ``front_conf_shift[3:0]``
     - dot, peak
     - Settings of the front's current frame
   * - ``front_advance``, ``mark_valid``, ``mark_column[1:0]``, ``mark_row[1:0]``
     - dot, window
     - Register, held for one slot: the previous slot judged a center, whether it is a dot,
       and the mark's offset from it ({right, left} and {below, above})
   * - ``front_row_first``, ``front_row_drain``
     - dot, window
     - The front's row is row 0 of a frame, or a drain row
   * - ``front_ready``, ``back_frame``
     - window, dot
     - The lead is below 896 words, and a toggle when the back issues (0, 0) of a frame
   * - ``back_advance``
     - window, reference
     - Register output, high in phase ``P - 1`` of a stall-free cycle when the next slot
       carries the next back pixel
   * - ``slot_valid``, ``slot_x[9:0]``, ``slot_y[8:0]``, ``slot_row_last``
     - window, reference, peak
     - The current slot's back pixel and whether its row is the last of its frame. Change
       only at the end of phase ``P - 1``
   * - ``query_window[GROUPS-1:0][80:0]``, ``query_count[GROUPS:0][6:0]``
     - window, lanes and peak
     - Query window of the current slot, bit ``9 r + c`` for column ``x - 4 + c`` and row
       ``y - 4 + r``, one copy for each group of four lanes. Count copy ``GROUPS`` goes to
       the peak
   * - ``select_columns[GROUPS-1:0][8:0][11:0]``, ``select_valid``
     - reference, lanes
     - Band columns of the current phase group, one copy for each group of four lanes: bit
       ``j`` of row ``r`` of copy ``g`` is reference column ``x + 4 - (LANES * p + 4g + j)`` of
       row ``y - 4 + r``
   * - ``lane_score[13:0]``, ``lane_valid``
     - each lane, peak
     - Score of disparity ``LANES * p + k`` for the lane's group ``p``, in group order
   * - ``depth_push``, ``depth_word[15:0]``, ``depth_first``, ``depth_last``
     - peak, output
     - A depth word for the output buffer
   * - ``frame_done``
     - peak, input and registers
     - The last depth word of a frame has been issued
   * - ``register_write``, ``register_read``, ``register_index[7:0]``,
       ``register_write_data[31:0]``, ``frame_capture``, ``status_set[7:0]``
     - input, registers
     - Register access in stream order, frame set capture at a first-row header, status
       flags to set
   * - ``response_push``, ``response_data[31:0]``, ``response_ready``
     - registers and output
     - A read response for the output buffer, and whether the output can take one
   * - ``reference_write``, ``reference_index[11:0]``, ``reference_data[63:0]``
     - input, reference
     - A whole reference word, by its index in ``interface.rst``
   * - ``bist_hold``
     - BIST, top
     - Either ``bist_en`` stage is set. ORed into the pipeline reset
   * - ``macro_bist_*``, ``memory_guard``, ``bist_active``
     - BIST, dot, window, reference
     - Macro BIST pins, the enable guard, and the read-data register load
   * - ``*_read_data[63:0]``
     - dot, window, reference, BIST
     - The six read-data registers

RTL freeze
----------

The RTL is frozen at commit ``7911563``, the RTL of the first full sign-off run on a routed
GDS (``runs/06_first_signoff.rst``). That run called for changes to the flow only. The
outline that the 52% starting utilization gave is fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Outline
     - Value
   * - Die
     - 2,356.80 x 1,583.82 um, 3.7327 mm2
   * - Core
     - 2,336.64 x 1,561.14 um, 3.6478 mm2

From here on an RTL change needs a reason from a report, a review or a failing test, and
the change is recorded in ``runs/`` with that reason. The sign-off configuration holds the
die's width, height and area as goals.

Floorplan
---------

The outline follows the synthesized area. The core is the standard-cell area of the
synthesized netlist, buffers aside, plus 1.242 mm2 of macros, divided by the starting
utilization of 52%, plus the 220 x 220 um keep-out, with the width 1.5 times the height.
Buffers from synthesis are removed at the floorplan and rebuilt by repair, so they do not
size the outline. ``flow/floorplan.py`` computes every figure below from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Logic area of the synthesized netlist (41,313 cells without buffers)
     - 0.625 mm2
   * - Macros, 4 x 784.48 x 336.46 um and 2 x 784.48 x 118.78 um
     - 1.242 mm2
   * - Core, (0.625 + 1.242) / 0.52 + 0.048
     - 3.648 mm2, 2,336.64 x 1,561.14 um on whole sites and rows
   * - Die, with core margins of 10.08 and 11.34 um
     - 2,356.80 x 1,583.82 um
   * - Starting utilization
     - 51.9%

These figures come from the synthesis of commit ``7911563``. The outline is fixed at RTL
freeze, so ``flow/floorplan.py`` keeps this core for any later netlist and reports that
netlist's own utilization in it. The netlist of the BIST mend (``fe1ec3a``) has 0.618 mm2 of
logic in 41,308 cells and fills it to 51.7%.

The reference macros lie along the north and south edges, REF 0 and 2 in the west column and
REF 1 and 3 in the middle column. The north row is placed R0 and the south row MX, so every
reference macro's pins face the central band. The diff and map memories sit in the west column
between REF 0 and REF 2, the diff memory with its pins facing south and the map memory with
its pins facing north. The input, dot extractor and window buffer lie between them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Space
     - Size
   * - Channel between REF 0 and the diff memory
     - 146 um
   * - Channel between the map memory and REF 2
     - 166 um
   * - Logic between the diff and map memories
     - 335 um
   * - Corridor between the west and middle columns
     - 150 um
   * - North row to the keep-out
     - 398 um

Each channel holds its reference macro's pin band. The macros' LEF obstructs Metal1 and
Metal3 over the whole macro, Metal2 nearly so and Metal4 over 43% of it, so under Metal5 the
nets of the west column leave only through the east openings. Metal5 is free over the macros
but for the SRAM grid's straps, two of 2 um in every 20 um. The first placement, with 153 um channels and
a 40 um gap between the columns, overflowed by 5,223 there. The corridor of 150 um and channel
heights of 146 and 166 um route with no overflow. Soft placement blockages cover each channel
except a strip of eight rows along the reference macro's pins, so that the placer keeps other
logic out of the channels. The south channel is higher because the map memory's and REF 2's
buses share its opening.

The nets of REF 2's channel, of the map memory's pins and of the middle pocket leave the west
column round the map memory's east end, so the corridor there carries them all. A hard
placement blockage keeps a strip of it free of cells: 70 um wide from the column's east
edge, from 70 um below the map memory to 70 um above it (x 794.56 to 864.56 um, y 444.08 to
702.86 um). The mouth buffers of the pockets (below) that stand beside the strip are placed
east of it. ``runs/12_mouth_corridor.rst`` gives the reason and the runs.

SRAM pin interface
~~~~~~~~~~~~~~~~~~

Every macro has all its signal pins on the edge that faces the logic, about one every 2.2 um
along 784 um. The rows along that edge are arranged as a band:

- The first two rows (7.56 um) hold no cell. The first is cut by the macro halo and the
  second carries a hard placement blockage, so that every pin has room for its access and
  for jogs to its driver.
- The next six rows (22.68 um) hold a leaf buffer (``sg13g2_buf_4``) with an antenna diode
  (``sg13g2_antennanp``) beside it for every input that is not tied, and the read-data
  register of every output. Each stands within a few microns of its pin's x position.

The cells are placed by ``flow/pin_interface.tcl`` before global placement, FIRM while the
placer runs, so that the logic is placed around them. The net from a leaf buffer to its pin
is a few microns long and dont_touch, so the macro's own limits (0.5952 ns of input
transition and 64 fF on an output at the slow corner) do not depend on how the nets behind
the band are routed. The BIST bus, which fans out from its port registers on the south edge
to all six macros, reaches each macro through its leaf buffers, so the BIST latency is
unchanged. The registers of the stream ports (``s_axis_*`` on the west edge, ``m_axis_*``
on the east edge) and of ``bist_dout`` on the south edge are placed at their pins by the
same script.

The nets behind the leaf buffers are long. A BIST port register serves six macros and a bit
of the reference store's write bus four, so one net crosses the die to a leaf buffer in
every band. After the first legalization, ``flow/post_place.tcl`` gives every group of leaf
buffers on such a net (at most eight within 150 um) a feed buffer (``sg13g2_buf_4``) at the
group's centre, and slew repair then drives the feeds from the register with repeaters. A
net whose leaf buffers form one group within 200 um of the driver gets no feed. The net
behind each leaf buffer is then short, and the long part of the route is a chain of
repeaters that placement built and the ECO only keeps.

The west column's macros block Metal1 to Metal4, and Metal5, the only layer over them,
runs east and west, so the three bays between them (pockets: REF 2 to the map memory, the
map memory to the difference memory, the difference memory to REF 0) are open only to the
east. A net with pins in two pockets routes out of one, round a macro's east end and into
the other, while repair and timing plan it on the straight line across the macro; on
extraction such hops reached 1.2 to 1.7 ns, over the 0.97 ns design rule (run 21). A net
with pins in one pocket and east of the column routes on an L through that pocket's
mouth, which is the length that repair plans on.

``flow/pockets.tcl`` therefore splits every data net with pins in more than one pocket:
the driver's pocket keeps its pins on the net (a driver east of the column keeps the
pocket with the most pins), and each other pocket's pins move to an ``sg13g2_buf_4`` just
east of that pocket's mouth, spread over the mouth's height. Placement splits after the
feeds, after slew repair and after setup repair, and the ECO after its own repair, so
that no chain of repeaters crosses a macro. Clock nets, nets on ports and the dont_touch
nets of the leaf buffers are left alone. In run 25 placement put 508 mouth buffers and
left no net across pockets.

Where a routed wire is still longer than repair's estimate, for example a chain that the
global router takes round the crowded corridor east of the column, the ECO's repair sees
the extracted miss but plans the buffering on its own wire model and changes nothing.
``flow/route_repeaters.tcl`` gives each net with an extracted slew over 0.97 ns one
``sg13g2_buf_8`` halfway along an L-shaped path from the driver to its loads' centre, the
path leaving and entering pockets through their mouths, or beside the driver where that
point falls on a macro. Records: ``runs/10_release_1_2.rst``, runs 21 to 26.

The band along REF 0 and REF 2 lies inside the strip of eight rows that their channels keep
open. On the global route of run 10 the worst SRAM input transition was 0.265 ns and the
worst output load 16.1 fF at the slow corner, against 1.129 ns and 81 fF in run 08.

The band and the lanes fill the middle column between REF 1 and REF 3 and run east, south of
the keep-out. Input stream pins are on the west edge, output stream pins on the east edge
below the keep-out, and clock, reset, scan, test and BIST pins on the south edge east of the
south macro row, with ``clk`` first at its west end. The keep-out carries a placement blockage, no rows, and a routing blockage on
every layer, so the power grid stays out of it too.

Signals use Metal1 to Metal5. The power grid has Metal1 rails, Metal5 straps across the
macros' Metal4 supply pins and TopMetal1 straps, which are the block's supply pins. TopMetal2
belongs to the chip and is not used. The static drop is judged with the chip's feed points at
both ends of every TopMetal1 strap (``scripts/power_sources.tcl`` writes them into the sign-off
configuration), and was 0.34% per rail on the sustained workload in run 08.

Scan chains are stitched by location after global placement, eight chains of 702 or 703
flip-flops. Both synchronizer flip-flops are left out of scan, so no chain ends on the first
stage.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with a 5% late derate and 0.3 ns of setup
uncertainty. The SRAM figures come from the kit's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - Reference read to its read-data register
     - 7.35 ns clock-to-output, 7.72 ns with derate. With setup and uncertainty about 1.4 ns
       is left for the wire, so the registers sit at the pins
   * - Diff and map read
     - 5.22 ns clock-to-output, about 3.8 ns spare
   * - Stall to clock-gate enables
     - The stall is a flop output in the output unit at the east edge. The net runs up to
       about 2.8 mm to 194 endpoints, 105 of them clock-gate enables and 14 SRAM enables, and
       a gate needs its enable earlier than a flop needs its data, so 7 ns are budgeted for
       wire, buffers and logic. Placed, the worst stall path arrives at 6.15 ns
   * - Lane popcount, weight and product
     - An 81-bit popcount is about ten adder levels, near 6 ns, so popcount, weight and product
       are separate stages
   * - Port paths
     - 4.4 ns at the input stream and 4.9 ns at the output stream leave about 4.5 ns from pin
       to the first register, which is the only logic between them

Placed timing at the slow corner, with scan flip-flops, clock gates, derate and uncertainty,
must be within 5% of the period (WNS no worse than -0.49 ns) before routing starts.

Design rules
~~~~~~~~~~~~

The kit allows 2.5074 ns of transition on every pin, which is the last index point of the
slow Liberty's delay and constraint tables. The point before it is 1.263 ns, so a transition
between the two is read from one coarse step of the tables, and a slow edge also costs
short-circuit power in every receiver. We hold data transitions to a tenth of the clock
period at the slow corner, 0.97 ns, which stays below that index point. The sign-off SDC of
every mode sets this limit with ``set_max_transition``, and the ECO judges its rounds against
it. The flow's own SDC holds 0.75 ns during repair, which leaves 0.22 ns for the difference
between the estimates that repair sees and the extracted wires. The SRAM inputs keep the
macros' own 0.5952 ns through their leaf buffers.
