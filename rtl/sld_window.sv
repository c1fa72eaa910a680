// Window buffer: dot-map ring, ring handshake and the 9x9 query window with its count.
module sld_window #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        front_advance,
  input  logic        mark_valid,
  input  logic [1:0]  mark_column,       // {right, left} of the center
  input  logic [1:0]  mark_row,          // {below, above} the center
  input  logic        front_row_first,
  input  logic        front_row_drain,
  output logic        front_ready,
  output logic        back_frame,

  output logic        back_advance,
  output logic        slot_valid,
  output logic [9:0]  slot_x,
  output logic [8:0]  slot_y,
  output logic        slot_row_last,
  output logic [LANES/4-1:0][80:0] query_window,
  output logic [LANES/4:0][6:0] query_count,

  input  logic        macro_bist_enable,
  input  logic        macro_bist_memory_enable,
  input  logic        macro_bist_write,
  input  logic        macro_bist_read,
  input  logic [7:0]  macro_bist_address,
  input  logic [63:0] macro_bist_write_data,
  input  logic [63:0] macro_bist_bit_mask,
  input  logic        memory_guard,
  input  logic        bist_active,
  output logic [63:0] map_read_data
);

  localparam int P = 64 / LANES;
  localparam int GROUPS = LANES / 4;
  localparam int PHASE_BITS = $clog2(P);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(P - 1);
  localparam logic [PHASE_BITS-1:0] PHASE_ADVANCE = PHASE_BITS'(P - 2);
  localparam logic [9:0] ROW_WORDS = 10'd128;

  function automatic logic [10:0][4:0] rotate_slots(input logic [10:0][4:0] slots, input logic [3:0] amount);
    logic [10:0][4:0] result;
    logic [10:0][4:0] shifted;
    result = slots;
    for (int stage = 0; stage < 4; stage++) begin
      for (int slot = 0; slot < 11; slot++) begin
        shifted[slot] = result[(slot + (1 << stage)) % 11];
      end
      if (amount[stage]) begin
        result = shifted;
      end
    end
    return result;
  endfunction

  function automatic logic [10:0] rotate_flags(input logic [10:0] flags, input logic [3:0] amount);
    logic [10:0] result;
    logic [10:0] shifted;
    result = flags;
    for (int stage = 0; stage < 4; stage++) begin
      for (int slot = 0; slot < 11; slot++) begin
        shifted[slot] = result[(slot + (1 << stage)) % 11];
      end
      if (amount[stage]) begin
        result = shifted;
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] count_ones(input logic [8:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int index = 0; index < 9; index++) begin
      total = total + {3'd0, bits[index]};
    end
    return total;
  endfunction

  // RESET AND PHASE
  (* keep *) logic reset_copy;  // one copy per unit, placed with it
  logic phase_clk;
  logic [PHASE_BITS-1:0] phase;
  logic phase_read;
  logic phase_mark;
  logic phase_group;
  logic phase_last;
  logic back_go;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  sld_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (~stall | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // back_advance is high exactly in phase P - 1 of a slot that prepares the next back pixel.
  always_ff @(posedge phase_clk) begin
    if (reset_copy) begin
      phase <= '0;
      back_advance <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      back_advance <= (phase == PHASE_ADVANCE) & back_go;
    end
  end

  assign phase_read = phase == PHASE_BITS'(0);
  assign phase_mark = phase == PHASE_BITS'(1);
  assign phase_group = phase == PHASE_BITS'(2);
  assign phase_last = phase == PHASE_LAST;

  // FRONT POSITION
  logic [10:0] front_ring;      // one-hot slot of the newest row g
  logic [6:0] front_word;       // next group word of row g
  logic [2:0] front_offset;     // next center column minus 5 * front_word
  logic [6:0] collector;        // marks for row g in columns 5 * front_word to 5 * front_word + 6
  logic [10:0] closing_flags;   // the row before this slot's row ended its frame
  logic [10:0] drain_flags;     // this slot's row is a drain row
  logic [9:0] lead;             // group words written minus words read by the back

  logic [2:0] mark_index;
  logic mark_spill;
  logic [2:0] mark_bit;
  logic [4:0] mark_bit_select;
  logic [10:0] mark_ring;
  logic row_begin;
  logic row_end;
  logic group_end;
  logic [6:0] collected;
  logic single_write;
  logic group_write;
  logic front_clk;

  assign mark_index = front_offset + {2'd0, mark_column[1]} - {2'd0, mark_column[0]};
  assign mark_spill = mark_index >= 3'd5;
  assign mark_bit = mark_spill ? mark_index - 3'd5 : mark_index;
  assign mark_bit_select = 5'd1 << mark_bit;
  assign mark_ring = mark_row[0] ? {front_ring[1:0], front_ring[10:2]} : {front_ring[0], front_ring[10:1]};
  assign row_begin = (front_word == 7'd0) & (front_offset == 3'd0);
  assign row_end = (front_word == 7'd127) & (front_offset == 3'd4);
  assign group_end = (front_offset == 3'd5) | row_end;
  assign collected = collector | ({6'd0, mark_valid & mark_row[1]} << mark_index);

  // Marks for rows g - 1 and g - 2 set single bits, marks for row g go into whole five-bit groups.
  assign single_write = phase_mark & front_advance & mark_valid & ~mark_row[1];
  assign group_write = phase_group & front_advance & group_end;

  sld_clock_gate u_front_gate (
    .clk         (clk),
    .enable      ((phase_group & front_advance & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (reset_copy) begin
      front_ring <= 11'd1;
      front_word <= 7'd0;
      front_offset <= 3'd0;
      collector <= 7'd0;
      closing_flags <= 11'd0;
      drain_flags <= 11'd0;
    end else begin
      if (row_end) begin
        front_ring <= {front_ring[9:0], front_ring[10]};
        front_word <= 7'd0;
        front_offset <= 3'd0;
      end else if (group_end) begin
        front_word <= front_word + 7'd1;
        front_offset <= 3'd1;
      end else begin
        front_offset <= front_offset + 3'd1;
      end
      collector <= group_end ? {5'd0, collected[6:5]} : collected;
      if (row_begin) begin
        closing_flags <= (closing_flags & ~front_ring) | (front_ring & {11{front_row_first | front_row_drain}});
        drain_flags <= (drain_flags & ~front_ring) | (front_ring & {11{front_row_drain}});
      end
    end
  end

  // The front judges its next center only while the lead is below seven rows, so that its next group
  // write never reaches a word that the back has still to read.
  assign front_ready = lead[9:7] != 3'd7;

  // BACK POSITION
  logic [7:0] back_word;        // word of column x + 4, 128 past the row
  logic [2:0] back_offset;      // column x + 4 mod 5
  logic [3:0] back_top;         // slot of row y - 4 of the row being read
  logic [8:0] back_row;         // frame row being read
  logic [10:0] closing_rotated;
  logic [10:0] drain_rotated;
  logic [8:0] row_valid;
  logic [2:0] rows_needed;
  logic read_needed;
  logic back_read;
  logic row_switch;
  logic row_skip;
  logic [3:0] top_step;
  logic [3:0] top_sum;

  // Bit i of the rotated flags belongs to ring row y - 4 + i. Flags of rows that the front has not
  // started yet are stale, but the lead then holds the back anyway.
  assign closing_rotated = rotate_flags(closing_flags, back_top);
  assign drain_rotated = rotate_flags(drain_flags, back_top);

  assign row_valid[0] = back_row >= 9'd4;
  assign row_valid[1] = back_row >= 9'd3;
  assign row_valid[2] = back_row >= 9'd2;
  assign row_valid[3] = back_row >= 9'd1;
  assign row_valid[4] = 1'b1;
  assign row_valid[5] = ~closing_rotated[5];
  assign row_valid[6] = row_valid[5] & ~closing_rotated[6];
  assign row_valid[7] = row_valid[6] & ~closing_rotated[7];
  assign row_valid[8] = row_valid[7] & ~closing_rotated[8];

  // Rows below a frame end read as zero, so a row near the end waits only for the row after the frame.
  always_comb begin
    if (closing_rotated[5])
      rows_needed = 3'd1;
    else if (closing_rotated[6])
      rows_needed = 3'd2;
    else if (closing_rotated[7])
      rows_needed = 3'd3;
    else if (closing_rotated[8])
      rows_needed = 3'd4;
    else if (closing_rotated[9])
      rows_needed = 3'd5;
    else
      rows_needed = 3'd6;
  end

  assign read_needed = ((back_offset == 3'd0) & ~back_word[7]) | (back_word == 8'd0);
  assign back_read = phase_read & back_go & read_needed;
  assign row_switch = (back_word == 8'd127) & (back_offset == 3'd0);
  assign row_skip = back_advance & row_switch & closing_rotated[5] & drain_rotated[5];
  assign top_step = 4'd1 + {3'd0, closing_rotated[5] & drain_rotated[5]};
  assign top_sum = back_top + top_step;

  // LEAD
  logic lead_clk;
  logic [9:0] lead_change;

  always_comb begin
    if (group_write)
      lead_change = 10'd1;
    else if (back_read)
      lead_change = -10'd1;
    else
      lead_change = -ROW_WORDS;
  end

  sld_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (((group_write | back_read | row_skip) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  // A back row that follows a drain row skips it, and the drain row's words leave the lead.
  always_ff @(posedge lead_clk) begin
    if (reset_copy)
      lead <= 10'd0;
    else
      lead <= lead + lead_change;
  end

  // BACK DECISION
  logic back_row_end;
  logic [7:0] advance_word;
  logic [2:0] advance_offset;
  logic [7:0] next_word;
  logic [2:0] next_offset;
  logic next_read;
  logic next_row_start;
  logic [10:0] margin;
  logic read_final;
  logic decision_clk;

  assign back_row_end = back_word[7] & (back_offset == 3'd3);

  always_comb begin
    if (back_row_end) begin
      advance_word = 8'd0;
      advance_offset = 3'd4;
    end else if (back_offset == 3'd4) begin
      advance_word = back_word + 8'd1;
      advance_offset = 3'd0;
    end else begin
      advance_word = back_word;
      advance_offset = back_offset + 3'd1;
    end
  end

  assign next_word = back_go ? advance_word : back_word;
  assign next_offset = back_go ? advance_offset : back_offset;
  assign next_read = ((next_offset == 3'd0) & ~next_word[7]) | (next_word == 8'd0);
  assign next_row_start = next_word == 8'd0;

  // A row starts only once word 1 is final as well, so that it runs to its end without a gap.
  assign margin = {1'b0, lead} - 11'd1 - {10'd0, next_row_start};
  assign read_final = ~margin[10] & (margin[9:7] >= rows_needed);

  sld_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      ((phase_last & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (reset_copy) begin
      back_go <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      back_go <= ~next_read | read_final;
      slot_valid <= back_advance;
    end
  end

  // BACK ADVANCE
  logic advance_clk;

  sld_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      ((back_advance & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // The row being read moves on after word 127, four pixels before the row ends on the output.
  always_ff @(posedge advance_clk) begin
    if (reset_copy) begin
      back_word <= 8'd0;
      back_offset <= 3'd4;
      back_top <= 4'd7;
      back_row <= 9'd0;
      back_frame <= 1'b0;
      slot_x <= 10'd639;
      slot_y <= 9'd0;
      slot_row_last <= 1'b0;
    end else begin
      back_word <= advance_word;
      back_offset <= advance_offset;
      slot_x <= (slot_x == 10'd639) ? 10'd0 : slot_x + 10'd1;
      if (row_switch) begin
        back_top <= (top_sum >= 4'd11) ? top_sum - 4'd11 : top_sum;
        back_row <= closing_rotated[5] ? 9'd0 : back_row + 9'd1;
      end
      if (back_word == 8'd0) begin
        slot_y <= back_row;
        slot_row_last <= closing_rotated[5];
        back_frame <= back_frame ^ (back_row == 9'd0);
      end
    end
  end

  // MAP MEMORY
  logic [63:0] map_write_data;
  logic [63:0] map_bit_mask;
  logic [63:0] map_macro_data;
  logic [7:0] map_address;
  logic [10:0] slot_select;
  logic [4:0] column_select;
  logic map_data_clk;

  assign slot_select = single_write ? mark_ring : front_ring;
  assign column_select = single_write ? mark_bit_select : 5'b11111;
  assign map_address = back_read ? {1'b0, back_word[6:0]} : {1'b0, front_word + {6'd0, single_write & mark_spill}};

  always_comb begin
    map_write_data = 64'd0;
    map_bit_mask = 64'd0;
    for (int slot = 0; slot < 11; slot++) begin
      for (int column = 0; column < 5; column++) begin
        map_write_data[5 * slot + column] = single_write | collected[column];
        map_bit_mask[5 * slot + column] = slot_select[slot] & column_select[column];
      end
    end
  end

  sld_sram_256x64 u_map_mem (
    .clk                (clk),
    .enable             ((back_read | single_write | group_write) & ~stall & ~memory_guard),
    .write              (single_write | group_write),
    .read               (back_read),
    .address            (map_address),
    .write_data         (map_write_data),
    .bit_mask           (map_bit_mask),
    .read_data          (map_macro_data),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable),
    .bist_write         (macro_bist_write),
    .bist_read          (macro_bist_read),
    .bist_address       (macro_bist_address),
    .bist_write_data    (macro_bist_write_data),
    .bist_bit_mask      (macro_bist_bit_mask)
  );

  sld_clock_gate u_map_data_gate (
    .clk         (clk),
    .enable      ((phase_mark & back_go & read_needed & ~stall) | bist_active | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (map_data_clk)
  );

  always_ff @(posedge map_data_clk) begin
    map_read_data <= map_macro_data;
  end

  // STAGED WORD
  logic [10:0][4:0] word_rotated;
  logic [8:0][4:0] staged_next;
  logic [4:0][3:0] staged_count_next;
  logic [8:0][4:0] staged;        // [row][column], rows y - 4 to y + 4
  logic [4:0][3:0] staged_count;  // dots in each column of staged
  logic staged_clk;

  assign word_rotated = rotate_slots(map_read_data[54:0], back_top);

  for (genvar row = 0; row < 9; row++) begin : g_staged
    assign staged_next[row] = word_rotated[row] & {5{row_valid[row]}};
  end

  for (genvar column = 0; column < 5; column++) begin : g_staged_count
    logic [8:0] column_bits;

    for (genvar row = 0; row < 9; row++) begin : g_bit
      assign column_bits[row] = staged_next[row][column];
    end

    assign staged_count_next[column] = count_ones(column_bits);
  end

  sld_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      ((phase_group & back_go & read_needed & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= staged_next;
    staged_count <= staged_count_next;
  end

  // QUERY WINDOW
  logic row_load;
  logic [8:0] column_new;
  logic [8:0] column_old;
  logic [3:0] column_new_count;
  logic [6:0] row_load_count;
  logic [8:0][8:0] window;        // [row][column], bit 9 * row + column on the port
  logic [8:0][8:0] window_next;
  logic [6:0] count;
  logic [6:0] count_next;
  logic window_clk;

  assign row_load = back_word == 8'd0;

  // Past column 639 the window shifts in zeros.
  for (genvar row = 0; row < 9; row++) begin : g_window
    assign column_new[row] = ~back_word[7] & staged[row][back_offset];
    assign column_old[row] = window[row][0];
    assign window_next[row] = row_load ? {staged[row], 4'd0} : {column_new[row], window[row][8:1]};
  end

  assign column_new_count = back_word[7] ? 4'd0 : staged_count[back_offset];
  assign row_load_count = 7'(staged_count[0]) + 7'(staged_count[1]) + 7'(staged_count[2]) + 7'(staged_count[3]) + 7'(staged_count[4]);
  assign count_next = row_load ? row_load_count : count - 7'(count_ones(column_old)) + 7'(column_new_count);

  sld_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((back_advance & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
    count <= count_next;
  end

  // One copy per group of four lanes, each behind its own gate so that it can be placed at its group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    logic copy_clk;
    (* keep *) logic [80:0] window_copy;
    (* keep *) logic [6:0] count_copy;

    sld_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      ((back_advance & ~stall) | reset_copy),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      window_copy <= window_next;
      count_copy <= count_next;
    end

    assign query_window[group] = window_copy;
    assign query_count[group] = count_copy;
  end

  logic peak_clk;
  (* keep *) logic [6:0] peak_count;

  sld_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      ((back_advance & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_count <= count_next;
  end

  assign query_count[GROUPS] = peak_count;

  // CHECKS
  logic [3:0] front_slot;
  logic [3:0] rows_ahead;
  logic [7:0] words_read;

  always_comb begin
    front_slot = 4'd0;
    for (int slot = 0; slot < 11; slot++) begin
      if (front_ring[slot])
        front_slot = 4'(slot);
    end
    rows_ahead = 4'((int'(front_slot) + 18 - int'(back_top)) % 11);
    if ((back_word == 8'd0) || back_word[7] || ((back_word == 8'd127) && (back_offset != 3'd0)))
      words_read = 8'd0;
    else if (back_offset == 3'd0)
      words_read = back_word;
    else
      words_read = back_word + 8'd1;
  end

  // Word w of back row y is final once group word w of row y + 6 is written, and stays until row y + 7 writes it.
  always @(posedge clk) begin
    if (!reset_copy && !stall && back_read) begin
      assert ((rows_ahead > 4'(rows_needed)) || ((rows_ahead == 4'(rows_needed)) && (front_word > back_word[6:0])))
        else $error("back reads word %0d with the front %0d rows and %0d words ahead", back_word, rows_ahead, front_word);
    end
    if (!reset_copy && !stall && group_write) begin
      assert ((rows_ahead < 4'd7) || ((rows_ahead == 4'd7) && (words_read > 8'(front_word))))
        else $error("front overwrites word %0d with the back %0d rows behind after %0d words", front_word, rows_ahead, words_read);
      assert (lead < 10'd896)
        else $error("lead %0d at a group write", lead);
    end
  end

endmodule
