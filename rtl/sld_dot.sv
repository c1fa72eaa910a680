// Dot extractor: pixel difference, 3x3 local maximum and centroid marks.
module sld_dot #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        pixel_valid,
  input  logic [9:0]  pixel_on,
  input  logic [9:0]  pixel_off,
  input  logic [9:0]  pixel_x,
  input  logic        pixel_row_first,
  input  logic        pixel_row_last,
  output logic        pixel_take,

  input  logic [9:0]  frame_threshold,
  input  logic [6:0]  frame_min_dots,
  input  logic [3:0]  frame_conf_shift,
  output logic [6:0]  front_min_dots,
  output logic [3:0]  front_conf_shift,

  output logic        front_advance,
  output logic        mark_valid,
  output logic [1:0]  mark_column,       // {right, left} of the center
  output logic [1:0]  mark_row,          // {below, above} the center
  output logic        front_row_first,
  output logic        front_row_drain,
  input  logic        front_ready,
  input  logic        back_frame,

  input  logic        macro_bist_enable,
  input  logic        macro_bist_memory_enable,
  input  logic        macro_bist_write,
  input  logic        macro_bist_read,
  input  logic [7:0]  macro_bist_address,
  input  logic [63:0] macro_bist_write_data,
  input  logic [63:0] macro_bist_bit_mask,
  input  logic        memory_guard,
  input  logic        bist_active,
  output logic [63:0] diff_read_data
);

  localparam int P = 64 / LANES;
  localparam int PHASE_BITS = $clog2(P);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(P - 1);
  localparam logic [7:0] LAST_WORD = 8'd213;

  // RESET AND PHASE
  (* keep *) logic reset_copy;  // one copy per unit, placed with it
  logic phase_clk;
  logic [PHASE_BITS-1:0] phase;
  logic phase_take;
  logic phase_shift;
  logic phase_judge;
  logic phase_mark;
  logic phase_last;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  sld_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (~stall | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (reset_copy)
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  assign phase_take = phase == PHASE_BITS'(0);
  assign phase_shift = phase == PHASE_BITS'(1);
  assign phase_judge = phase == PHASE_BITS'(2);
  assign phase_mark = phase == PHASE_BITS'(3);
  assign phase_last = phase == PHASE_LAST;

  // SLOT DECISION
  logic [7:0] column_word;     // column div 3 of the next row slot
  logic [1:0] column_offset;   // column mod 3 of the next row slot
  logic       row_real;        // the current row holds pixels
  logic       row_drain;       // the current row is a drain row
  logic       row_first;
  logic       row_last;
  logic       row_half;        // half of the memory word written by the current row
  logic       valid_top;       // rows y - 2, y - 1 and y lie in the frame of the judged center
  logic       valid_middle;
  logic       valid_bottom;
  logic       front_frame;     // toggles at every frame start of the front
  logic       row_closed;      // column 639 judged ahead of the next row's first pixel

  logic row_boundary;
  logic frame_opens;
  logic frame_closes;
  logic start_frame;
  logic start_row;
  logic start_drain;
  logic flush_only;
  logic close_early;
  logic continue_row;
  logic row_start;

  // A frame starts only after the back has started the previous one, because the peak unit
  // takes MIN_DOTS and CONF_SHIFT from this unit at the back's first pixel of a frame.
  assign row_boundary = (column_word == 8'd0) & (column_offset == 2'd0);
  assign frame_opens = pixel_valid & pixel_row_first & (front_frame == back_frame);
  assign frame_closes = row_last | (pixel_valid & pixel_row_first);

  // A closed frame that the next frame cannot follow at once is drained by a row without input.
  assign start_frame = row_boundary & frame_opens & front_ready;
  assign start_row = row_boundary & pixel_valid & ~pixel_row_first & row_real & ~row_last & front_ready;
  assign start_drain = row_boundary & row_real & frame_closes & ~frame_opens & front_ready;
  assign flush_only = row_boundary & row_drain & ~frame_opens & front_ready;
  assign close_early = row_boundary & row_real & ~row_last & ~row_closed & ~pixel_valid & front_ready;
  assign continue_row = ~row_boundary & (row_drain | pixel_valid) & front_ready;
  assign row_start = start_frame | start_row | start_drain;

  logic slot_clk;
  logic slot_go;
  logic slot_take;
  logic slot_step;
  logic slot_judge;
  logic slot_row_start;
  logic slot_new_frame;

  sld_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      ((phase_last & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // At a row boundary a center is judged only while column 639 of the previous row is due.
  // When the next row's first pixel is late, column 639 is judged at once without input,
  // because the back can need its marks to finish a row before more input can arrive.
  always_ff @(posedge slot_clk) begin
    if (reset_copy) begin
      slot_go <= 1'b0;
      slot_take <= 1'b0;
      slot_step <= 1'b0;
      slot_judge <= 1'b0;
      slot_row_start <= 1'b0;
      slot_new_frame <= 1'b0;
      row_closed <= 1'b0;
    end else begin
      slot_go <= row_start | flush_only | close_early | continue_row;
      slot_take <= start_frame | start_row | (continue_row & ~row_drain);
      slot_step <= row_start | continue_row;
      slot_judge <= ~row_boundary | (row_real & ~row_closed) | row_drain;
      slot_row_start <= row_start;
      slot_new_frame <= start_frame;
      row_closed <= close_early | (row_closed & ~row_start);
    end
  end

  // ROW STATE
  logic row_clk;

  sld_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((phase_last & (row_start | flush_only) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // A flush-only slot judges column 639 after a drain row and leaves the extractor idle.
  always_ff @(posedge row_clk) begin
    if (reset_copy) begin
      row_real <= 1'b0;
      row_drain <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_half <= 1'b0;
      valid_top <= 1'b0;
      valid_middle <= 1'b0;
      valid_bottom <= 1'b0;
      front_frame <= 1'b0;
    end else begin
      row_real <= start_frame | start_row;
      row_drain <= start_drain;
      row_first <= start_frame;
      row_last <= pixel_row_last;
      row_half <= ~row_half;
      valid_top <= valid_bottom;
      valid_middle <= row_real;
      valid_bottom <= start_row;
      front_frame <= front_frame ^ start_frame;
    end
  end

  assign front_row_first = row_first;
  assign front_row_drain = row_drain;

  // DIFFERENCE
  logic pixel_clk;
  logic [10:0] pixel_difference;
  logic [9:0] diff_new;

  assign pixel_take = slot_take & phase_take & ~stall;
  assign pixel_difference = {1'b0, pixel_on} - {1'b0, pixel_off};

  sld_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      ((phase_take & slot_take & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    diff_new <= pixel_difference[10] ? 10'd0 : pixel_difference[9:0];
  end

  // COLUMN POSITION
  logic column_clk;
  logic column_zero;
  logic column_one;
  logic column_last;
  logic [9:0] diff_previous;
  logic [9:0] diff_earlier;

  assign column_zero = row_boundary;
  assign column_one = (column_word == 8'd0) & (column_offset == 2'd1);
  assign column_last = (column_word == LAST_WORD) & (column_offset == 2'd0);

  sld_clock_gate u_column_gate (
    .clk         (clk),
    .enable      ((phase_shift & slot_step & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (reset_copy) begin
      column_word <= 8'd0;
      column_offset <= 2'd0;
    end else if (column_last) begin
      column_word <= 8'd0;
      column_offset <= 2'd0;
    end else if (column_offset == 2'd2) begin
      column_word <= column_word + 8'd1;
      column_offset <= 2'd0;
    end else begin
      column_offset <= column_offset + 2'd1;
    end
  end

  // Column 0 of a row stays in diff_previous for the load at column 1.
  always_ff @(posedge column_clk) begin
    diff_previous <= diff_new;
    diff_earlier <= diff_previous;
  end

  // DIFFERENCE MEMORY
  logic diff_write;
  logic diff_read_column;
  logic diff_read;
  logic [29:0] diff_columns;
  logic [63:0] diff_write_data;
  logic [63:0] diff_bit_mask;
  logic [63:0] diff_macro_data;
  logic diff_data_clk;

  // Word w holds columns 3w to 3w + 2 of both rows, so the last word holds column 639 alone.
  assign diff_write = phase_shift & slot_step & ((column_offset == 2'd2) | column_last);
  assign diff_read_column = ((column_offset == 2'd0) & (column_word != 8'd0)) | column_one;
  assign diff_read = phase_judge & slot_step & diff_read_column;
  assign diff_columns = {diff_new, diff_previous, column_last ? diff_new : diff_earlier};
  assign diff_write_data = {4'd0, diff_columns, diff_columns};
  assign diff_bit_mask = row_half ? {4'd0, {30{1'b1}}, 30'd0} : {34'd0, {30{1'b1}}};

  sld_sram_256x64 u_diff_mem (
    .clk                (clk),
    .enable             ((diff_write | diff_read) & ~stall & ~memory_guard),
    .write              (diff_write),
    .read               (diff_read),
    .address            (column_word),
    .write_data         (diff_write_data),
    .bit_mask           (diff_bit_mask),
    .read_data          (diff_macro_data),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable),
    .bist_write         (macro_bist_write),
    .bist_read          (macro_bist_read),
    .bist_address       (macro_bist_address),
    .bist_write_data    (macro_bist_write_data),
    .bist_bit_mask      (macro_bist_bit_mask)
  );

  sld_clock_gate u_diff_data_gate (
    .clk         (clk),
    .enable      ((phase_mark & slot_step & diff_read_column & ~stall) | bist_active | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (diff_data_clk)
  );

  always_ff @(posedge diff_data_clk) begin
    diff_read_data <= diff_macro_data;
  end

  // 3X3 WINDOW
  logic window_clk;
  logic [9:0] top_new;
  logic [9:0] middle_new;
  logic [9:0] bottom_new;
  logic [9:0] top_first;
  logic [9:0] middle_first;
  logic [9:0] bottom_first;
  logic [2:0][2:0][9:0] window;   // [row][column], row 0 is the top row

  // Differences outside the frame are masked here, because the memory keeps rows of other frames.
  assign top_new = diff_read_data[30 * row_half + 10 * column_offset +: 10] & {10{valid_top}};
  assign middle_new = diff_read_data[30 * !row_half + 10 * column_offset +: 10] & {10{valid_middle}};
  assign bottom_new = diff_new & {10{valid_bottom}};
  assign top_first = diff_read_data[30 * row_half +: 10] & {10{valid_top}};
  assign middle_first = diff_read_data[30 * !row_half +: 10] & {10{valid_middle}};
  assign bottom_first = diff_previous & {10{valid_bottom}};

  sld_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((phase_shift & slot_go & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Column 0 shifts in the zero column 640, column 1 loads columns 0 and 1 at once.
  always_ff @(posedge window_clk) begin
    window[0][0] <= column_one ? 10'd0 : window[0][1];
    window[1][0] <= column_one ? 10'd0 : window[1][1];
    window[2][0] <= column_one ? 10'd0 : window[2][1];
    window[0][1] <= column_one ? top_first : window[0][2];
    window[1][1] <= column_one ? middle_first : window[1][2];
    window[2][1] <= column_one ? bottom_first : window[2][2];
    window[0][2] <= column_zero ? 10'd0 : top_new;
    window[1][2] <= column_zero ? 10'd0 : middle_new;
    window[2][2] <= column_zero ? 10'd0 : bottom_new;
  end

  // CENTER TEST
  logic [9:0] threshold_judge;
  logic [9:0] center;
  logic local_maximum;
  logic [11:0] sum_left;
  logic [11:0] sum_middle;
  logic [11:0] sum_right;
  logic [11:0] sum_top;
  logic [11:0] sum_bottom;
  logic judge_clk;
  logic center_found;
  logic [13:0] sum_all;
  logic signed [12:0] sum_x;
  logic signed [12:0] sum_y;

  // Earlier neighbours in raster order compare strictly, so a rectangular plateau gives one center.
  assign center = window[1][1];
  assign local_maximum = (center > threshold_judge)
                       & (center > window[0][0])
                       & (center > window[0][1])
                       & (center > window[0][2])
                       & (center > window[1][0])
                       & (center >= window[1][2])
                       & (center >= window[2][0])
                       & (center >= window[2][1])
                       & (center >= window[2][2]);

  assign sum_left = 12'(window[0][0]) + 12'(window[1][0]) + 12'(window[2][0]);
  assign sum_middle = 12'(window[0][1]) + 12'(window[1][1]) + 12'(window[2][1]);
  assign sum_right = 12'(window[0][2]) + 12'(window[1][2]) + 12'(window[2][2]);
  assign sum_top = 12'(window[0][0]) + 12'(window[0][1]) + 12'(window[0][2]);
  assign sum_bottom = 12'(window[2][0]) + 12'(window[2][1]) + 12'(window[2][2]);

  sld_clock_gate u_judge_gate (
    .clk         (clk),
    .enable      ((phase_judge & slot_go & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    center_found <= slot_judge & local_maximum;
    sum_all <= 14'(sum_left) + 14'(sum_middle) + 14'(sum_right);
    sum_x <= $signed({1'b0, sum_right}) - $signed({1'b0, sum_left});
    sum_y <= $signed({1'b0, sum_bottom}) - $signed({1'b0, sum_top});
  end

  // MARK
  logic mark_clk;
  logic signed [14:0] twice_x;
  logic signed [14:0] twice_y;
  logic signed [14:0] sum_signed;

  assign twice_x = 15'(sum_x) <<< 1;
  assign twice_y = 15'(sum_y) <<< 1;
  assign sum_signed = $signed({1'b0, sum_all});

  sld_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      ((phase_mark & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (reset_copy) begin
      front_advance <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      front_advance <= slot_go & slot_judge;
      mark_valid <= slot_go & center_found;
    end
  end

  // No mark needs dropping. A masked row or column sums to zero, so the centroid never moves toward it.
  always_ff @(posedge mark_clk) begin
    mark_column <= {twice_x > sum_signed, twice_x < -sum_signed};
    mark_row <= {twice_y > sum_signed, twice_y < -sum_signed};
  end

  // FRAME SETTINGS
  logic threshold_clk;
  logic frame_clk;
  logic [9:0] threshold_frame;

  sld_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((phase_mark & slot_row_start & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  sld_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((phase_mark & slot_new_frame & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // The last row of a frame is judged during the next frame's row 0, so the judging threshold follows one row behind.
  always_ff @(posedge threshold_clk) begin
    threshold_judge <= threshold_frame;
  end

  always_ff @(posedge frame_clk) begin
    threshold_frame <= frame_threshold;
    front_min_dots <= frame_min_dots;
    front_conf_shift <= frame_conf_shift;
  end

  // CHECKS
  logic [9:0] take_column;
  logic center_row_open;   // column 0 of the judged row is judged and column 639 is not yet

  assign take_column = 10'(3 * column_word) + 10'(column_offset);

  always @(posedge clk) begin
    if (!reset_copy && pixel_take) begin
      assert (pixel_x == take_column)
        else $error("pixel column %0d taken at extractor column %0d", pixel_x, take_column);
    end
    if (!reset_copy && phase_last && row_boundary && pixel_valid && !pixel_row_first) begin
      assert (row_real && !row_last)
        else $error("row without the first-row flag while no frame is open");
    end
  end

  // Each judged row takes column 0 first and column 639 last, exactly once each.
  always @(posedge clk) begin
    if (reset_copy) begin
      center_row_open <= 1'b0;
    end else if (phase_shift && slot_go && slot_judge && !stall) begin
      if (column_zero) begin
        assert (center_row_open)
          else $error("center column 639 judged twice or before column 0 of its row");
        center_row_open <= 1'b0;
      end
      if (column_one) begin
        assert (!center_row_open)
          else $error("center column 0 judged while column 639 of the previous row is due");
        center_row_open <= 1'b1;
      end
    end
  end

endmodule
