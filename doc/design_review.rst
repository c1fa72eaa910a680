Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan. Each finding below has a failing case, worked through by hand, and names the test or
run that covers it. Row R11 was found while deriving the ring's column lags, rows R12 to R14
come from a second review of the plan, row R15 was found by the ``packets`` run, and rows
R16 to R27 come from a review of the changed plan by a reader who saw only the requirements
and the project's documents. Rows R16 to R20, R23 and R25 were already handled in the RTL
when they were found, and the documents now state the rule. Rows R28 to R35 come from a
review of the clock tree of release 1.2 by a reader who had only the requirements and the
changed specification, and who reported failing cases only. Bench runs are named by their plusargs
(``+test=...``) and are listed in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After pixel (639, 99) the window holds columns 635 to 643 and the band 572 to 643 of
       the old rows. Pixel (0, 100) needs columns -4 to 4. Shifting one column per pixel
       costs four slots per row (4.025 cycles per pixel), and shifting without a clear
       corrupts scores for x < 67.
     - misses throughput
     - Window and band are cleared and load columns 0 to 4 at once at the first pixel of a
       row. Word 0 of the next rows is read during the last four pixels. The extractor judges
       column 639 in the next row's first slot, so it loses no slot either.
     - ``workload`` (``cycles_per_pixel`` at most 4.0), ``directed`` (dots in columns 0 to
       4, pixels x < 67)
   * - R2
     - Two 5x5 plateaus joined by a one-pixel bridge give two dots under any 3x3 rule.
     - minor
     - The specification states the tie rule and only what it guarantees: one center on a
       rectangular plateau.
     - ``directed`` (rectangular and bridged plateaus against the model)
   * - R3
     - A once-per-pixel register whose gate opens only at phase 3 keeps stale or unknown
       contents through a reset that holds the phase at 0.
     - RTL respin
     - Each unit's reset copy is ORed into every clock-gate enable of the unit. The minimum
       reset length is derived from it.
     - ``reset`` (minimum length from a random state, mid-frame), four-state reset simulation
   * - R4
     - ``rst_n`` falls mid-row and ``s_axis_tready`` is cleared only at the fourth edge, so a
       word is accepted by logic already in reset.
     - RTL respin
     - The ``s_axis_tready`` flop takes its reset from the pipeline reset, one cycle ahead
       of the units. At most three words after the fall of ``rst_n`` are discarded.
     - ``reset`` (no transfer from the fourth edge on)
   * - R5
     - ``bist_en`` rises mid-frame and catches a functional access in the cycle before or
       after ``A_BIST_EN`` changes, and shift toggles ``A_BIST_EN`` with random enables.
     - RTL respin
     - ``bist_en`` is registered twice, the pipeline is held in reset during BIST, every
       enable is held at 0 around a change, ``test_mode`` holds ``A_BIST_EN`` and the
       enables at 0, and leaving BIST needs a reference reload.
     - ``bist`` with the access assertion in both SRAM wrappers
   * - R6
     - With two words in the output buffer and ready low, every BIST read returns the
       previous word, because the stall closes the read-data register's clock gate.
     - RTL respin
     - The six read-data registers have no reset and load on every cycle during BIST.
     - ``bist`` (all six macros, all 64 bits, ready held low)
   * - R7
     - With frames counted to 400, the second of two back-to-back 12-row frames never
       completes, and a dropped row header shifts every later frame.
     - RTL respin
     - Row headers carry first-row and last-row flags, stages take frame ends from them, and
       short rows are padded.
     - ``workload``, ``stall``, ``packets``
   * - R8
     - A 60 um channel behind REF 0 opens only to the east. About 290 nets against about 190
       usable Metal3 and Metal5 tracks is 150% demand.
     - blocks the target
     - Channels about 150 um high, and whole-word reference writes with the bit mask tied
       high.
     - Global route overflow of the first routed run, and the floorplan check in CI
   * - R9
     - 16 lanes and the band are about 0.38 mm2 in a 0.69 mm2 region, 55% before the tree
       and repair.
     - floorplan respin
     - The lane region runs east to about x = 2,000 um south of the keep-out.
     - Placement density map of the trial run in ``runs/``
   * - R10
     - Driven by a port register, the macros' ``A_BIST_CLK`` pins have no clock and CI fails
       on unconstrained endpoints.
     - minor
     - ``A_BIST_CLK`` is on the clock tree with ``A_CLK``.
     - ``signoff run --early`` and the placed check in CI
   * - R11
     - With a ring of ten slots, rows ``g - 2`` and ``g - 10`` share each memory word with
       the newest row ``g``. The back must read the word after the last mark of row
       ``g - 2`` and before row ``g`` replaces row ``g - 10``, and one write does both.
     - RTL respin
     - Eleven row slots of five columns (128 words). The ring handshake keeps the front
       between six and seven rows ahead.
     - ``workload``, ``stall`` and the lag assertions in the window buffer
   * - R12
     - ``rst_n`` pulses at word 300 of row 200 while the aligner keeps sending. The next
       accepted word is a pixel, which can decode as a reference load or a register write,
       and the next row header has no first-row flag while the row counter is at 0.
     - RTL respin
     - After reset the input discards words through the first ``s_axis_tlast``, then rows
       until a first-row flag. A source that starts from reset sends a one-word packet
       first.
     - ``reset`` (reset mid-row with the source continuing)
   * - R13
     - A register write raising ``MIN_DOTS`` after a frame's last row changes the last six
       rows of that frame, which are still draining, from a point that depends on stalls.
       A reference load there meets the draining reads.
     - RTL respin
     - Settings are captured at the first-row header and each stage switches at its own
       first pixel of the frame. A reference load waits at the input until the previous
       frame's last depth word is issued, and is discarded while a frame is open.
     - ``settings``
   * - R14
     - ``bist_en`` rises while the aligner sends. ``s_axis_tready`` takes its reset only from
       the synchronizer, so every word is accepted and lost. Control flops behind gates
       that open only at a later phase keep their state through BIST.
     - RTL respin
     - Both ``bist_en`` stages are ORed into the pipeline reset, which feeds the
       ``s_axis_tready`` flop and every unit's reset copy. The stages themselves have no
       reset, so ``rst_n`` alone neither starts nor ends BIST.
     - ``bist`` (``s_axis_tready`` low throughout, frame after BIST against the model)

   * - R15
     - Two register reads arrive between two rows of an open frame. The first response waits
       for the end of the back's row, the second read waits at the input, and the back's row
       needs the extractor to judge column 639, which it did only in the first slot of the
       next row, behind the waiting read. The stream stops.
     - RTL respin
     - When the next row's first pixel is not waiting, the extractor judges column 639 at
       once in a slot without input, so the back finishes its row from the input already
       taken.
     - ``packets`` (two back-to-back reads between rows of a frame)

   * - R16
     - A frame of six rows or fewer is followed at once by the next frame. The back starts the short frame only when the row below it is final, which a merged row would provide, but the front may start the next frame only after the back has started the short one.
     - RTL respin
     - The front runs a drain row whenever the back has not started the frame that is ending, even with the next first pixel waiting.
     - ``short_frames`` (frames of 1, 3 and 5 rows back to back)
   * - R17
     - A 20-row frame ends with a drain row and the next frame follows. The drain's ring row stays in the lead, so the back reads the next frame one row off.
     - RTL respin
     - The back skips the drain's ring row when it finishes a frame that ended with one, and takes its words out of the lead.
     - ``drain``, ``short_frames``
   * - R18
     - A write raises ``MIN_DOTS`` between two frames. At the back's slot (0, 0) of the new frame the last two pixels of the old one are still in the lanes and would be judged with the new settings.
     - RTL respin
     - Each pixel takes its validity and confidence shift in its own slot and carries them down the pipeline.
     - ``settings``
   * - R19
     - The output buffer fills at edge e and a word is accepted at edge e + 1. If the input skid were frozen by the stall, the word would be lost and the row would come up one pixel short.
     - RTL respin
     - The input skid buffer, its count and ``s_axis_tready`` run on through a stall.
     - ``stall``
   * - R20
     - The output buffer empties after a row's last word, a response is admitted, and the next row's first word arrives in the same cycle: three words for two entries.
     - RTL respin
     - The response register is separate from the buffer, a started response goes first, and the depth word waits in the buffer.
     - ``registers``, ``packets``
   * - R21
     - On a 2 x 2 plateau the rule as written makes the top-left pixel the center, while the specification named the bottom-right.
     - wrong
     - The specification now names the top-left corner. Model and RTL follow the rule.
     - ``directed`` (plateaus against the model)
   * - R22
     - ``bist_en`` is first sampled at edge 1. The guard blocks edges 2 to 4, so an access at edge 4, as first specified, would be dropped.
     - wrong
     - The first BIST access reaches a macro at edge 5.
     - ``bist``
   * - R23
     - Reads of macro 0 then macro 1 on consecutive edges. With the select taken when the data returns, the first read shows macro 1's data.
     - minor
     - The select travels with the read, and ``bist_dout`` loads only when read data returns.
     - ``bist`` (all six macros read back to back)
   * - R24
     - A ``FRAME_COUNT`` read between rows while the back finishes the previous frame can return either count.
     - minor
     - The interface gives the bounds, and the bench checks them.
     - ``registers``
   * - R25
     - The second beat of a reference word is accepted at edge 1 after ``rst_n`` falls, and the word can still reach the memory, which keeps its content through reset.
     - minor
     - Reference writes are masked by the pipeline reset, and the interface says that such a word may or may not be written.
     - ``reset`` (reset during a reference load)
   * - R26
     - Row R14 said that the BIST stages are reset by ``rst_n``, while the specification gives them no reset.
     - minor
     - Row R14 corrected.
     - review of the documents
   * - R27
     - The west column leaves about 341 um between the small macros, not 331, and the stall net runs about 2.8 mm, not 2.4.
     - minor
     - Figures recomputed from the final floorplan in the specification.
     - ``check-floorplan``
   * - R28
     - The mid-traffic reset with the output buffer full and ``m_axis_tready`` low keeps the
       stall high. A unit reset copy behind a gate whose enable holds the stall would never
       load, and its unit would stay out of reset.
     - major
     - Not a fault of the design. Flat synthesis merges the units' reset copies into
       ``u_bist.reset_copy`` and ``g_lane[8].u_lane.reset_copy``, both on the root net
       without a gate, so each loads at every edge. The specification now says so.
     - ``+test=reset`` (reset with the output stalled) on the RTL and the final netlist, and
       the four-state reset check
   * - R29
     - Chains of 702 and 703 flip-flops stitched by location cross leaves, branches and the
       ungated registers hundreds of times. With 0.73 ns of skew a shift step of clock-to-Q
       and a few microns of wire can miss hold, and repair in the functional mode would not
       see it. The specification also said that every flip-flop is replaced, and that the
       synchronizer is left out.
     - major
     - The flow leaves ``scan_en`` free, so hold repair treats shift paths at the functional
       period. Sign-off times hold in the shift mode at every corner. The specification now
       says that scan replaces every flip-flop but the two of the synchronizer.
     - Sign-off ``slack`` (hold, shift mode, fast corner) and ``check-scan`` on the final
       layout
   * - R30
     - The pads are counted at the slow corner only. If pad and wire delay scale apart by 7%
       between the corners, 0.73 ns of wire-driven spread leaves about 51 ps of mismatch at
       fast, all of the hold uncertainty.
     - major
     - Hold is repaired at both corners at every stage, and the tree report gives the
       arrivals at both corners.
     - Sign-off ``slack`` (hold at fast in every mode) and ``clocks`` (port registers at
       every corner)
   * - R31
     - If the pin band gave the macro clock pins a leaf buffer as well, the macros would be
       clocked one stage after the registers, which adds to the SRAMs' hold need.
     - major
     - The pin band leaves ``A_CLK`` and ``A_BIST_CLK`` out. The macro leaves are trimmed
       0.8 ns ahead of the registers, since the SRAM hold time at the slow corner is near
       1 ns.
     - Tree report of run 20 (macros 0.82 ns before the mean) and sign-off ``slack`` (hold
       at the SRAM inputs)
   * - R32
     - The port registers at the west, east and south edges are the sinks farthest from
       the root, where the late tail lies, and no step pulls a late branch back. 0.28 ns
       from the mean on placement parasitics leaves little for routing against 500 ps.
     - major
     - The trim target is raised to within 0.15 ns of the latest leaf of port registers,
       and those leaves are padded from one pad early. Port budgets count from the mean
       that the SDC measures at each corner once the tree is built.
     - Sign-off ``clocks`` (port skew at every corner)
   * - R33
     - Level 3 of the root and the branches allows a 4,000 um half perimeter, the whole die,
       and a ``sg13g2_buf_16`` sized on capacitance alone then drives about 700 fF with its
       far end 2 mm away. Slew is given only at register clock pins.
     - minor
     - Accepted for this release. The longest tree nets (up to 1.76 mm in run 20) reach
       0.91 ns on placement parasitics, under the 0.97 ns design rule. Sign-off holds every
       pin of the tree to that rule and the register clock pins to 150 ps.
     - Sign-off ``electrical`` and ``clocks``
   * - R34
     - The trunk on the straight line from the pin to the registers' centroid crosses REF 3
       for about 350 um, and its first repeater falls on the macro's edge.
     - minor
     - The trunk runs north from the pin and then across.
     - Tree stage of run 20 (placement check after the tree)
   * - R35
     - The plan gives clock power only, and no total power against 26 mW.
     - minor
     - Both figures are goals of the sign-off configuration, on the sustained workload at
       typical.
     - Sign-off goals ``clock_power_mw`` and ``power_mw``

The review left these estimates unchanged, to be replaced by measured figures: the stall
throughput with a two-entry output buffer (about 73% against the bar of 70%), the outline
(about 2,321 x 1,547 um), about 28,500 cells at 16 lanes, and static drop well under 3%.
