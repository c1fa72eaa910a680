Interface
=========

Etamine-SLD takes emitter-on and emitter-off pixel pairs and configuration packets on one
AXI4-Stream input, and returns one depth word per pixel and register read responses on one
AXI4-Stream output. Both streams, the BIST pins and every register are synchronous to ``clk``.
This document gives what is seen at the ports. It is the basis of the reference model in
``model/`` and of the testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 103 MHz in functional mode, 25 MHz scan clock in shift and capture
   * - ``rst_n``
     - in
     - Asynchronous reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - Input stream data
   * - ``s_axis_tlast``
     - in
     - Last word of an input packet
   * - ``s_axis_tvalid``
     - in
     - Input word valid
   * - ``s_axis_tready``
     - out
     - Input word accepted on a rising edge where valid and ready are both high
   * - ``m_axis_tdata[15:0]``
     - out
     - Depth word or half of a register value
   * - ``m_axis_tuser[1:0]``
     - out
     - Bit 0 marks the first depth word of a frame, bit 1 marks a read response word
   * - ``m_axis_tlast``
     - out
     - Last depth word of a row, or second word of a read response
   * - ``m_axis_tvalid``
     - out
     - Output word valid
   * - ``m_axis_tready``
     - in
     - Output word taken on a rising edge where valid and ready are both high
   * - ``test_mode``
     - in
     - Scan test mode. Must be 0 in functional operation
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs (driven low in the RTL, connected by scan insertion)
   * - ``bist_en``
     - in
     - SRAM BIST access
   * - ``bist_sel[2:0]``
     - in
     - Macro selected for BIST
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - BIST memory enable, write enable and read enable, active high
   * - ``bist_addr[9:0]``
     - in
     - BIST word address
   * - ``bist_din[63:0]``, ``bist_bm[63:0]``
     - in
     - BIST write data and bit mask, 1 writes the bit
   * - ``bist_dout[63:0]``
     - out
     - BIST read data of the selected macro

Every stream and BIST port is registered next to its pin. ``s_axis_tready`` and
``m_axis_tvalid`` may change only on a rising edge of ``clk``.

Input stream
------------

The input stream carries packets. A packet is one or more words, and its last word has
``s_axis_tlast`` set. The first word of a packet is its header, and bits 31 to 28 of the
header give the packet type.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Type
     - Packet
     - Header fields and payload
   * - 1
     - Row
     - Bit 27 first-row flag, bit 26 last-row flag, bits 8 to 0 row number. 640 pixel words follow
   * - 2
     - Register write
     - Bits 7 to 0 register index. One data word follows, with ``s_axis_tlast``
   * - 3
     - Register read
     - Bits 7 to 0 register index. The header is the only word and carries ``s_axis_tlast``
   * - 4
     - Reference load
     - Bits 11 to 0 index of the first reference word. Pairs of beats follow, low half first
   * - other
     - Unknown
     - Discarded through ``s_axis_tlast``

Header bits not listed are ignored.

A pixel word holds the emitter-on value in bits 9 to 0 and the emitter-off value in bits 25
to 16. The other bits are ignored. Pixel word ``k`` of a row packet is column ``k``.

Frames and rows
~~~~~~~~~~~~~~~

A frame is a sequence of row packets. A row whose header has the first-row flag set opens a
frame and is its row 0. Each following row of the frame is the next row, whatever its row
number field says. The frame ends with the first row that has the last-row flag set. The
frame height ``H`` is the number of its rows, from 1 to 400. Every frame is 640 pixels wide.

The rules for rows that do not follow this pattern:

- A row with the first-row flag while a frame is open closes the open frame after its last
  received row, and opens a new frame.
- A frame that reaches 400 rows is closed after its row 399, even if that row has no
  last-row flag.
- A row without the first-row flag while no frame is open is discarded.
- A row number field that differs from the row's index in its frame is reported in
  ``STATUS`` and otherwise ignored.
- A row packet with fewer than 640 pixel words (``s_axis_tlast`` on an earlier word, or on
  the header) is completed with pixel words of value 0.
- Pixel words after the 640th of a row packet are discarded through ``s_axis_tlast``.

Register and reference packets may come between rows and between frames.

Reference loads
~~~~~~~~~~~~~~~

The reference pattern is 400 rows of 640 bits. Reference word ``a`` (0 to 3999) holds row
``a div 10``, columns ``64 (a mod 10)`` to ``64 (a mod 10) + 63``, with bit ``i`` for column
``64 (a mod 10) + i``. A bit of 1 marks a dot.

A reference-load packet writes consecutive words from the index in its header. Each word
takes two beats, the low 32 bits first. Beats after the last complete pair, words past index
3999 and loads that arrive while a frame is open are discarded and reported in ``STATUS``.

A reference load that arrives after a closed frame whose depth words are not all issued yet
waits at the input (``s_axis_tready`` low) until the last depth word of that frame has been
issued to the output buffer. The memories are therefore never written while they are read.

Reference memory content survives reset. After BIST it is undefined and must be loaded again.

Register access
~~~~~~~~~~~~~~~

A register write packet is exactly two words. A register read packet is exactly one word.
Packets of another length are discarded through ``s_axis_tlast`` and reported in
``STATUS``. Packets take effect in stream order, so a read returns every earlier write to
the same register.

Only one read is in progress at a time. A read is executed when its header leaves the
input's two-word buffer, which it does after every earlier word has been used and once the
previous read's response has entered the output buffer.

Output stream
-------------

The output stream carries one depth word for every pixel of every frame, in raster order,
and two words for every register read.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Word
     - ``tuser``
     - ``tlast``
     - ``tdata[15:0]``
   * - Depth
     - ``{0, first}``
     - end of row
     - bit 15 valid, bits 14 to 9 confidence, bits 8 to 0 disparity in eighths of a pixel
   * - Read response, first
     - ``2'b10``
     - 0
     - register bits 15 to 0
   * - Read response, second
     - ``2'b10``
     - 1
     - register bits 31 to 16

``tuser[0]`` is set on the depth word of pixel (0, 0) of each frame, and ``tlast`` on the
depth word of column 639 of each row. A read response is never placed inside a row of depth
words. It follows the depth word that carries ``tlast``, or comes at once when no row of
depth words is in progress. With the input otherwise empty, ``m_axis_tvalid`` rises with the
first response word at the fourth edge after the edge that takes the header. Responses come
in the order of their requests.

A word stays on the port, unchanged, from the cycle in which ``m_axis_tvalid`` rises until
the edge at which ``m_axis_tready`` is sampled high.

Depth
-----

The depth word of pixel ``(x, y)`` of a frame depends only on that frame's pixels, the
reference pattern and the settings in force for the frame. The settings in force are the
register values at the frame's first row header. A register write during a frame takes
effect from the next frame.

Dot map
~~~~~~~

The difference of a pixel is ``max(on - off, 0)``, 10 bits. A pixel outside columns 0 to
639 or rows 0 to ``H - 1`` has a difference of 0.

A pixel ``c`` with difference ``v`` is a dot center when ``v > DOT_THRESHOLD`` and ``v`` is
a local maximum of its 3x3 neighbourhood: greater than each of the four neighbours that come
earlier in raster order (up-left, up, up-right, left) and not less than each of the four that
come later (right, down-left, down, down-right). This gives exactly one center on a
rectangular plateau, at its top-left corner, the first of its pixels in raster order. A
plateau of another shape can give more than one center.

Each center marks one pixel, the one nearest the intensity-weighted centroid of its 3x3
neighbourhood. With ``S`` the sum of the nine differences, ``Sx`` the sum of the differences
of the right column minus that of the left column, and ``Sy`` the sum of the bottom row minus
that of the top row, the marked pixel is the center moved by ``(ox, oy)``:

- ``ox = +1`` if ``2 Sx > S``, ``ox = -1`` if ``2 Sx < -S``, otherwise ``ox = 0``
- ``oy`` likewise from ``Sy``

The dot map bit of a pixel is 1 when at least one center marks it. Marks outside the frame
are dropped.

Correlation
~~~~~~~~~~~

For pixel ``(x, y)``, the query window ``Q`` is the 9x9 block of the dot map at columns
``x - 4`` to ``x + 4`` and rows ``y - 4`` to ``y + 4``, with 0 outside the frame. Its dot
count is ``q``.

For each disparity ``d`` from 0 to 63, the reference window ``R(d)`` is the 9x9 block of the
reference pattern at columns ``x - d - 4`` to ``x - d + 4`` and rows ``y - 4`` to ``y + 4``,
with 0 outside the pattern's columns 0 to 639 and rows 0 to 399. Its dot count is ``n(d)``.

The score is ``s(d) = popcount(Q AND R(d)) * W(n(d))``, with ``W(0) = 0`` and
``W(n) = floor(1024 / sqrt(n))`` for ``n`` from 1 to 81. ``W(n)`` is the largest integer
``w`` with ``w * w * n <= 1048576``. Scores are at most 9216.

Peak and offset
~~~~~~~~~~~~~~~

The peak ``D`` is the disparity with the largest score, the lowest one among equal scores.
With ``s0 = s(D)``, ``sL = s(D - 1)`` and ``sR = s(D + 1)``, the offset in eighths of a pixel
is ``0`` when ``D`` is 0 or 63, and otherwise

``offset = trunc(4 (sR - sL) / (2 s0 - sL - sR))``

truncated toward zero. The denominator is positive because ``s0 > sL`` and ``s0 >= sR``, and
the offset lies between -4 and 4.

The confidence is ``min(s0 >> CONF_SHIFT, 63)``.

The pixel is valid when ``q >= MIN_DOTS``. A valid pixel's word holds ``8 D + offset`` as its
disparity and its confidence. An invalid pixel's word is 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``ID``
     - read
     - ``0x534C44nn``
     - ``nn`` is the number of correlation lanes in binary (0x10 with 16 lanes)
   * - 1
     - ``DOT_THRESHOLD``
     - read, write
     - 64
     - Bits 9 to 0, the difference a dot center must exceed
   * - 2
     - ``MIN_DOTS``
     - read, write
     - 4
     - Bits 6 to 0, the least query dot count of a valid pixel
   * - 3
     - ``CONF_SHIFT``
     - read, write
     - 7
     - Bits 3 to 0, right shift from peak score to confidence
   * - 4
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - Sticky error flags, listed below
   * - 5
     - ``FRAME_COUNT``
     - read
     - 0
     - Bits 15 to 0, frames whose last depth word had been issued to the output buffer when
       the read was executed

Unused bits read as 0. A read of another index returns 0. A write to a read-only or unused
index has no effect. Reads are executed in stream order, as given in Register access.
Because the back of the pipeline runs several rows behind the input, a ``FRAME_COUNT`` read
between rows of a frame can return either count for a frame that is finishing at that time.
It is never less than the frames completed on the output port before the header was taken,
and never more than those completed before the response.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - ``STATUS`` flag
     - Set when
   * - 0
     - ``SHORT_ROW``
     - a row packet of an open frame had fewer than 640 pixel words
   * - 1
     - ``LONG_ROW``
     - a row packet of an open frame had more than 640 pixel words
   * - 2
     - ``UNKNOWN_PACKET``
     - a packet of unknown type was discarded
   * - 3
     - ``NO_FRAME``
     - a row without the first-row flag was discarded because no frame was open
   * - 4
     - ``BAD_LENGTH``
     - a register write or read packet of the wrong length was discarded
   * - 5
     - ``REF_DISCARD``
     - reference beats or words were discarded, or a reference load arrived while a frame
       was open
   * - 6
     - ``ROW_NUMBER``
     - a row number field differed from the row's index in its frame
   * - 7
     - ``FRAME_CLOSED``
     - a frame was closed without a last-row flag

A flag that is set in the same cycle as a write clears it stays set.

Throughput
----------

The block issues one depth word every ``64 / LANES`` cycles while rows are supplied without
gaps, also across row and frame boundaries, as long as frames have at least eight rows and
the output is ready. With 16 lanes that is one word every 4 cycles, 25.75 Mpixel/s at 103
MHz. The depth words of a frame start about six rows after its first row enters and end
about six rows after its last row. A frame with fewer than eight rows is decoded correctly
but can add gaps.

When the output is not ready, words are held in a two-entry output buffer, and the whole
pipeline stops once the buffer is full. ``s_axis_tready`` then falls as well.

Reset
-----

``rst_n`` is asynchronous. It is sampled by a two-flop synchronizer, and the units take their
reset one cycle later. Counting edge 1 as the first rising edge of ``clk`` that samples
``rst_n`` low:

- Words accepted at edges 1 to 3 are discarded. At most three words are lost this way. A
  reference word whose second beat is among them may or may not be written.
- ``s_axis_tready`` is low after edge 3 and stays low until the block leaves reset.
- ``m_axis_tvalid`` is low after edge 3 and stays low until the block leaves reset. Words
  waiting in the output buffer are lost.
- ``rst_n`` must stay low for at least 8 cycles of ``clk``. After it rises,
  ``s_axis_tready`` rises at the third edge, and a word can be accepted in the
  first cycle in which it is high.

A reset returns every register to its reset value, empties the pipeline and the output
buffer, and ends any open frame without output for its remaining rows. The SRAM contents are
kept.

After reset the input discards words up to and including the first word with
``s_axis_tlast``, without setting a ``STATUS`` flag, because the reset may have cut a
packet. A source that also starts from
reset sends a one-word packet first (any header, with ``s_axis_tlast``). After that the input
discards rows until one with the first-row flag.

BIST
----

With ``bist_en`` high, the six macros are reached through their own BIST ports.
``bist_sel`` chooses the macro: 0 to 3 the reference memories 0 to 3, 4 the difference
memory, 5 the dot-map memory. Values 6 and 7 select no macro: a write changes nothing and a
read returns 0. ``bist_addr[7:0]`` addresses the 256-word memories.

``bist_en`` passes two registers before it switches the macros' BIST enable. While either
register is set, the pipeline is held in reset as after ``rst_n``, including the discard of
the first packet after it ends. Counting edge 1 as the first edge that samples ``bist_en``
high, the rules of Reset hold with edges 1 and 2 in place of edges 1 to 3. Words accepted at
edges 1 and 2 are discarded, and ``s_axis_tready`` and ``m_axis_tvalid`` are low after edge
2. Counting the first edge that samples ``bist_en`` low as edge 1, ``s_axis_tready`` rises at
edge 3. ``bist_en`` may be high for as little as one cycle.

The macros allow no access at the edge before, at and after the one at which they take a
new BIST enable, so no memory is accessed in those three cycles. With edges counted as
above, the first BIST access reaches a macro at edge 5, so the first request that takes
effect is the one sampled at edge 4. ``rst_n`` alone does not end BIST, and a pulse on
``rst_n`` during BIST changes neither the requests nor ``bist_dout``. ``test_mode`` must be
static while BIST requests are given.

A BIST request (``bist_men``, ``bist_wen``, ``bist_ren``, address, data and mask) is sampled
at a rising edge and reaches the macro at the next one. Counting the edge that samples a
read request as edge 0, the data of the macro that ``bist_sel`` selected with the request is
on ``bist_dout`` after edge 3, and stays there until the next read data arrives. Read data
does not depend on ``m_axis_tready``. Requests are accepted on every cycle. A request with
both ``bist_wen`` and ``bist_ren`` writes the word and returns it as written.
``bist_dout`` is undefined while ``bist_en`` is low.

After BIST the reference pattern must be loaded again before the next frame. The difference
and dot-map memories need no loading.

In ``test_mode`` the macros' BIST enable and all memory enables are held low.

Test mode and scan
------------------

In ``test_mode``, ``rst_n`` drives the internal reset directly. ``scan_en`` shifts the eight
scan chains from ``scan_in`` to ``scan_out`` at up to 25 MHz and opens every clock gate.
Chains are balanced to within one flip-flop. Scan is inserted after synthesis.
