// Reference store with row prefetch, 9-row band and per-phase column select.
module sld_reference #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        back_advance,
  input  logic        slot_valid,
  input  logic [9:0]  slot_x,
  input  logic [8:0]  slot_y,
  input  logic        slot_row_last,
  input  logic        reference_write,
  input  logic [11:0] reference_index,
  input  logic [63:0] reference_data,
  output logic [LANES/4-1:0][8:0][11:0] select_columns,
  output logic        select_valid,
  input  logic        macro_bist_enable,
  input  logic [3:0]  macro_bist_memory_enable,
  input  logic        macro_bist_write,
  input  logic        macro_bist_read,
  input  logic [9:0]  macro_bist_address,
  input  logic [63:0] macro_bist_write_data,
  input  logic [63:0] macro_bist_bit_mask,
  input  logic        memory_guard,
  input  logic        bist_active,
  output logic [3:0][63:0] reference_read_data
);

  localparam int P = 64 / LANES;
  localparam int PHASE_BITS = $clog2(P);
  localparam int GROUPS = LANES / 4;
  localparam int SELECT_WIDTH = LANES + 8;
  localparam int BAND_WIDTH = 72;

  // RESET AND PHASE
  (* keep *) logic         reset_copy;  // one copy per unit, placed with it
  logic                  control_clk;
  logic [PHASE_BITS-1:0] phase;
  logic                  last_phase;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  sld_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign last_phase = phase == PHASE_BITS'(P - 1);

  // WRITE STAGE
  // The row is index div 10, taken as (index * 3277) >> 15, which is exact up to index 4095.
  logic [8:0]  index_row;
  logic        write_pending;
  logic [8:0]  write_row;
  logic [3:0]  write_word;
  logic [63:0] write_data;
  logic [9:0]  write_address;
  logic        write_clk;

  assign index_row = 9'((24'(reference_index) * 24'd3277) >> 15);

  sld_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((reference_write & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= index_row;
    write_word <= reference_index[3:0] - {index_row[0], 3'b000} - {index_row[2:0], 1'b0};
    write_data <= reference_data;
  end

  assign write_address = {write_row[8:2], 3'b000} + {2'b00, write_row[8:2], 1'b0} + 10'(write_word);

  // FETCH START
  // The next word of the nine rows is fetched in the slot of pixel 0, of pixels 60 to 508
  // in steps of 64, and of pixel 636, which fetches word 0 of the following row. An idle
  // slot fetches word 0 of frame row 0 after reset and after every reference write,
  // because a load between frames replaces the word fetched at the end of the last row.
  logic       fetch_column;
  logic       fetch_row_end;
  logic       fetch_start;
  logic       prime;
  logic       prime_start;
  logic [8:0] fetch_row;
  logic [3:0] fetch_word;

  assign fetch_row_end = slot_x == 10'd636;
  assign fetch_column = (slot_x == 10'd0) | ((slot_x[5:0] == 6'd60) & (slot_x != 10'd572));
  assign prime_start = (phase == '0) & ~slot_valid & prime;
  assign fetch_start = ((phase == '0) & slot_valid & fetch_column) | prime_start;

  assign fetch_row = (~slot_valid | (fetch_row_end & slot_row_last)) ? 9'd0 : (fetch_row_end ? slot_y + 9'd1 : slot_y);
  assign fetch_word = (~slot_valid | fetch_row_end) ? 4'd0 : ((slot_x == 10'd0) ? 4'd1 : slot_x[9:6] + 4'd2);

  // FETCH TARGET
  logic [6:0] target_quotient;
  logic [1:0] target_rotation;
  logic [3:0] target_word;
  logic       target_clk;

  sld_clock_gate u_target_gate (
    .clk         (clk),
    .enable      ((fetch_start & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_quotient <= fetch_row[8:2];
    target_rotation <= fetch_row[1:0];
    target_word <= fetch_word;
  end

  // CONTROL
  // Fetch steps: 0 address set-up, 1 to 3 reads, 3 to 5 transfers into the next words.
  logic [5:0] fetch_step;
  logic       select_valid_next;
  logic [3:0] read_issue;
  logic [3:0] read_done;
  logic [3:0] read_done_late;

  assign select_valid_next = last_phase ? back_advance : slot_valid;

  always_ff @(posedge control_clk) begin
    if (reset_copy) begin
      phase <= '0;
      fetch_step <= '0;
      prime <= 1'b1;
      write_pending <= 1'b0;
      select_valid <= 1'b0;
      read_done <= '0;
      read_done_late <= '0;
    end else begin
      phase <= phase + 1'b1;
      fetch_step <= {fetch_step[4:0], fetch_start};
      prime <= (prime & ~prime_start) | write_pending;
      write_pending <= reference_write;
      select_valid <= select_valid_next;
      read_done <= read_issue;
      read_done_late <= read_done;
    end
  end

  // READ ADDRESSES
  // Step q reads row quotient a - 1 + q (low) in memories at or above the rotation and
  // a + q (high) in memories below it. Quotients outside 0 to 99 are rows outside the
  // pattern and are not read.
  logic [9:0] address_low;
  logic [9:0] address_high;
  logic [2:0] row_ok;
  logic       address_clk;
  logic [9:0] target_base;

  assign target_base = {target_quotient, 3'b000} + {2'b00, target_quotient, 1'b0} + 10'(target_word);

  sld_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((|fetch_step[2:0] & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (fetch_step[0]) begin
      address_low <= target_base - 10'd10;
      address_high <= target_base;
      row_ok <= {target_quotient <= 7'd98, target_quotient <= 7'd99, target_quotient != 7'd0};
    end else begin
      address_low <= address_high;
      address_high <= address_high + 10'd10;
      row_ok <= {1'b0, row_ok[2:1]};
    end
  end

  // MEMORIES
  logic [3:0]       memory_write;
  logic [3:0]       memory_read;
  logic [3:0]       memory_enable;
  logic [3:0][9:0]  memory_address;
  logic [3:0][63:0] macro_read_data;
  logic [3:0]       upper_memory;

  assign upper_memory = (4'd1 << target_rotation) - 4'd1;

  for (genvar memory = 0; memory < 4; memory++) begin : g_access
    logic upper;
    logic row_valid;
    logic in_step;

    assign upper = upper_memory[memory];
    assign row_valid = upper ? row_ok[1] : row_ok[0];
    assign in_step = fetch_step[1] | fetch_step[2] | (fetch_step[3] & (target_rotation == 2'(memory)));

    // Reads give way to a write, which then fetches word 0 of row 0 again.
    assign memory_write[memory] = write_pending & (write_row[1:0] == 2'(memory)) & ~stall;
    assign memory_read[memory] = in_step & row_valid & ~write_pending & ~stall;
    assign memory_enable[memory] = (memory_write[memory] | memory_read[memory]) & ~memory_guard;
    assign memory_address[memory] = write_pending ? write_address : (upper ? address_high : address_low);
    assign read_issue[memory] = memory_read[memory] & ~memory_guard;
  end

  sld_sram_1024x64 u_ref_mem_0 (
    .clk                (clk),
    .enable             (memory_enable[0]),
    .write              (memory_write[0]),
    .read               (memory_read[0]),
    .address            (memory_address[0]),
    .write_data         (write_data),
    .bit_mask           ({64{1'b1}}),
    .read_data          (macro_read_data[0]),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable[0]),
    .bist_write         (macro_bist_write),
    .bist_read          (macro_bist_read),
    .bist_address       (macro_bist_address),
    .bist_write_data    (macro_bist_write_data),
    .bist_bit_mask      (macro_bist_bit_mask)
  );

  sld_sram_1024x64 u_ref_mem_1 (
    .clk                (clk),
    .enable             (memory_enable[1]),
    .write              (memory_write[1]),
    .read               (memory_read[1]),
    .address            (memory_address[1]),
    .write_data         (write_data),
    .bit_mask           ({64{1'b1}}),
    .read_data          (macro_read_data[1]),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable[1]),
    .bist_write         (macro_bist_write),
    .bist_read          (macro_bist_read),
    .bist_address       (macro_bist_address),
    .bist_write_data    (macro_bist_write_data),
    .bist_bit_mask      (macro_bist_bit_mask)
  );

  sld_sram_1024x64 u_ref_mem_2 (
    .clk                (clk),
    .enable             (memory_enable[2]),
    .write              (memory_write[2]),
    .read               (memory_read[2]),
    .address            (memory_address[2]),
    .write_data         (write_data),
    .bit_mask           ({64{1'b1}}),
    .read_data          (macro_read_data[2]),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable[2]),
    .bist_write         (macro_bist_write),
    .bist_read          (macro_bist_read),
    .bist_address       (macro_bist_address),
    .bist_write_data    (macro_bist_write_data),
    .bist_bit_mask      (macro_bist_bit_mask)
  );

  sld_sram_1024x64 u_ref_mem_3 (
    .clk                (clk),
    .enable             (memory_enable[3]),
    .write              (memory_write[3]),
    .read               (memory_read[3]),
    .address            (memory_address[3]),
    .write_data         (write_data),
    .bit_mask           ({64{1'b1}}),
    .read_data          (macro_read_data[3]),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable[3]),
    .bist_write         (macro_bist_write),
    .bist_read          (macro_bist_read),
    .bist_address       (macro_bist_address),
    .bist_write_data    (macro_bist_write_data),
    .bist_bit_mask      (macro_bist_bit_mask)
  );

  // READ DATA REGISTERS
  // These load on every cycle of BIST, whatever the stall.
  for (genvar memory = 0; memory < 4; memory++) begin : g_read_data
    logic        read_data_clk;
    logic [63:0] read_data;

    sld_clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      ((read_done[memory] & ~stall) | bist_active | reset_copy),
      .test_enable (scan_en),
      .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
      read_data <= macro_read_data[memory];
    end

    assign reference_read_data[memory] = read_data;
  end

  // NEXT WORDS
  // Word slot 4q + m holds the row of memory m read in step q, and slot 8 the third row
  // of the memory that holds three of the nine rows.
  logic [3:0][63:0] next_low;
  logic [3:0][63:0] next_high;
  logic [63:0]      next_extra;
  logic [3:0]       next_low_ok;
  logic [3:0]       next_high_ok;
  logic             next_extra_ok;
  logic [8:0][63:0] next_word;
  logic [8:0]       next_ok;
  logic             next_low_clk;
  logic             next_high_clk;
  logic             next_extra_clk;

  sld_clock_gate u_next_low_gate (
    .clk         (clk),
    .enable      ((fetch_step[3] & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (next_low_clk)
  );

  sld_clock_gate u_next_high_gate (
    .clk         (clk),
    .enable      ((fetch_step[4] & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (next_high_clk)
  );

  sld_clock_gate u_next_extra_gate (
    .clk         (clk),
    .enable      ((fetch_step[5] & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (next_extra_clk)
  );

  always_ff @(posedge next_low_clk) begin
    next_low <= reference_read_data;
    next_low_ok <= read_done_late;
  end

  always_ff @(posedge next_high_clk) begin
    next_high <= reference_read_data;
    next_high_ok <= read_done_late;
  end

  always_ff @(posedge next_extra_clk) begin
    next_extra <= reference_read_data[target_rotation];
    next_extra_ok <= read_done_late[target_rotation];
  end

  assign next_word = {next_extra, next_high, next_low};
  assign next_ok = {next_extra_ok, next_high_ok, next_low_ok};

  // UPCOMING PIXEL
  logic       upcoming_row_start;
  logic       upcoming_boundary;
  logic       upcoming_end;
  logic [5:0] upcoming_column;
  logic       upcoming_clk;

  sld_clock_gate u_upcoming_gate (
    .clk         (clk),
    .enable      ((slot_valid & (phase == '0) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (upcoming_clk)
  );

  always_ff @(posedge upcoming_clk) begin
    if (reset_copy) begin
      upcoming_row_start <= 1'b1;
      upcoming_boundary <= 1'b0;
      upcoming_end <= 1'b0;
    end else begin
      upcoming_row_start <= slot_x == 10'd639;
      upcoming_boundary <= (slot_x[5:0] == 6'd59) & (slot_x != 10'd635);
      upcoming_end <= (slot_x >= 10'd635) & (slot_x != 10'd639);
    end
    upcoming_column <= slot_x[5:0] + 6'd5;
  end

  // CURRENT WORDS
  logic [8:0][63:0] current_word;
  logic             current_clk;

  sld_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((back_advance & (upcoming_row_start | upcoming_boundary) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= next_word;
  end

  // BAND INPUT
  // Band column 0 takes reference column x + 4 of the entering pixel, from the current
  // word, from the next word at a word boundary, or from bits 4 to 0 of the next word at
  // the first pixel of a row. Columns past 639 enter as zero.
  logic [8:0]                  entering_bit;
  logic [44:0]                 start_bits;
  logic                        column_clk;
  logic [8:0][BAND_WIDTH-1:0]  band;
  logic [8:0][BAND_WIDTH-1:0]  band_next;

  // The bit of the current word is registered at the end of phase P - 2, which takes the
  // 64:1 multiplexer out of the band and select paths. The current word changes only at a
  // band shift and the column only at the end of phase 0, so the bit is the one that the
  // shift at the end of phase P - 1 needs. This relies on P being at least 3.
  sld_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (((phase == PHASE_BITS'(P - 2)) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  for (genvar word_slot = 0; word_slot < 9; word_slot++) begin : g_word_slot
    logic column_bit;
    logic shifted_bit;

    always_ff @(posedge column_clk) begin
      column_bit <= current_word[word_slot][upcoming_column] & ~upcoming_end;
    end

    assign shifted_bit = upcoming_boundary ? next_word[word_slot][0] : column_bit;
    assign entering_bit[word_slot] = (upcoming_row_start ? next_word[word_slot][4] : shifted_bit) & next_ok[word_slot];
    assign start_bits[5 * word_slot +: 5] = next_word[word_slot][4:0] & {5{next_ok[word_slot]}};
  end

  // Band row r is row y - 4 + r, kept in word slot 4 (r div 4) + (y + r) mod 4 for r < 8.
  for (genvar row = 0; row < 9; row++) begin : g_band_row
    logic [3:0]            word_slot;
    logic [4:0]            start_columns;
    logic [BAND_WIDTH-1:0] row_next;

    if (row < 8) begin : g_rotated
      assign word_slot = {1'b0, row >= 4, 2'(target_rotation + 2'(row))};
    end else begin : g_third
      assign word_slot = 4'd8;
    end

    assign start_columns = start_bits[5 * word_slot +: 5];

    always_comb begin
      row_next[0] = entering_bit[word_slot];
      for (int column = 1; column < BAND_WIDTH; column++) begin
        if (upcoming_row_start) begin
          row_next[column] = (column < 5) ? start_columns[4 - column] : 1'b0;
        end else begin
          row_next[column] = band[row][column - 1];
        end
      end
    end

    assign band_next[row] = row_next;
  end

  // BAND
  logic band_clk;

  sld_clock_gate u_band_gate (
    .clk         (clk),
    .enable      ((back_advance & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band <= band_next;
  end

  // SELECT
  // The selection for phase p + 1 is registered at the end of phase p, and group 0 of the
  // entering pixel comes from the band input at the end of phase P - 1.
  logic [8:0][SELECT_WIDTH-1:0] select_next;

  for (genvar row = 0; row < 9; row++) begin : g_select_row
    logic [P-1:0][SELECT_WIDTH-1:0] group_columns;

    assign group_columns[0] = band_next[row][SELECT_WIDTH-1:0];

    for (genvar group = 1; group < P; group++) begin : g_group
      assign group_columns[group] = band[row][LANES * group +: SELECT_WIDTH];
    end

    assign select_next[row] = group_columns[PHASE_BITS'(phase + 1'b1)];
  end

  // One copy per group of four lanes, with the 12 columns that its lanes read, each behind
  // its own gate so that it can be placed at its group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    logic copy_clk;
    (* keep *) logic [8:0][11:0] select_copy;

    sld_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      ((select_valid_next & ~stall) | reset_copy),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    for (genvar row = 0; row < 9; row++) begin : g_copy_row
      always_ff @(posedge copy_clk) begin
        select_copy[row] <= select_next[row][4 * group +: 12];
      end
    end

    assign select_columns[group] = select_copy;
  end

  // CHECKS
  // A row start takes word 0 from the next words, so no fetch may still be filling them.
  always @(posedge clk) begin
    if (!reset_copy && back_advance && !stall) begin
      assert (last_phase) else $error("back_advance outside the last phase");
      assert (!upcoming_row_start || (fetch_step == '0 && !prime)) else $error("row start during a fetch");
    end
  end

endmodule
