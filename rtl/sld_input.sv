// Input stream skid buffer and packet parser.
module sld_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        pixel_valid,
  output logic [9:0]  pixel_on,
  output logic [9:0]  pixel_off,
  output logic [9:0]  pixel_x,
  output logic        pixel_row_first,
  output logic        pixel_row_last,
  input  logic        pixel_take,

  output logic        register_write,
  output logic        register_read,
  output logic [7:0]  register_index,
  output logic [31:0] register_write_data,
  output logic        frame_capture,
  output logic [7:0]  status_set,
  input  logic        response_ready,

  output logic        reference_write,
  output logic [11:0] reference_index,
  output logic [63:0] reference_data,

  input  logic        frame_done
);

  localparam logic [3:0] TYPE_ROW = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_REFERENCE = 4'd4;

  localparam logic [9:0] LAST_COLUMN = 10'd639;
  localparam logic [8:0] LAST_ROW = 9'd399;
  localparam logic [11:0] REFERENCE_WORDS = 12'd4000;

  localparam int SHORT_ROW = 0;
  localparam int LONG_ROW = 1;
  localparam int UNKNOWN_PACKET = 2;
  localparam int NO_FRAME = 3;
  localparam int BAD_LENGTH = 4;
  localparam int REF_DISCARD = 5;
  localparam int ROW_NUMBER = 6;
  localparam int FRAME_CLOSED = 7;

  typedef enum logic [2:0] {
    HEADER,
    PIXELS,
    PADDING,
    DISCARD,
    WRITE_DATA,
    REFERENCE_LOW,
    REFERENCE_HIGH
  } parser_state_t;

  // RESET COPY
  (* keep *) logic reset_copy;  // one copy per unit, placed with it

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  // SKID BUFFER
  logic [32:0] skid_head;                 // tlast and tdata of the oldest word
  logic [32:0] skid_tail;
  logic [32:0] head_next;
  logic        head_valid;
  logic        tail_valid;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        accept;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        tail_load;
  logic        head_clock;
  logic        tail_clock;
  logic        skid_clock;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (tail_valid | accept);
  assign tail_load = accept & ~head_free;
  assign head_next = tail_valid ? skid_tail : {s_axis_tlast, s_axis_tdata};
  assign head_valid_next = (head_valid & ~pop) | tail_valid | accept;
  assign tail_valid_next = tail_load | (tail_valid & ~head_free);

  sld_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    skid_head <= head_next;
  end

  sld_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    skid_tail <= {s_axis_tlast, s_axis_tdata};
  end

  // The ready flop takes the pipeline reset itself, one edge ahead of the rest of the unit,
  // so that no word is accepted on the edge that clears the skid.
  sld_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept | pop | reset | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (reset_copy) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge skid_clock) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~tail_valid_next;
    end
  end

  // HEADER DECODE
  parser_state_t state;
  parser_state_t state_next;
  logic [31:0] head_data;
  logic        head_last;
  logic [3:0]  packet_type;
  logic        first_flag;
  logic        last_flag;
  logic        at_header;
  logic        row_header;
  logic        write_header;
  logic        read_header;
  logic        reference_header;
  logic        unknown_header;
  logic        frame_open;
  logic [8:0]  row_index;
  logic [8:0]  header_row;
  logic        row_accept;
  logic        row_closes;
  logic [2:0]  frames_pending;
  logic        read_busy;
  logic        read_blocked;
  logic        reference_blocked;
  logic        header_pop;

  assign head_data = skid_head[31:0];
  assign head_last = skid_head[32];
  assign packet_type = head_data[31:28];
  assign first_flag = head_data[27];
  assign last_flag = head_data[26];

  assign at_header = (state == HEADER) & head_valid;
  assign row_header = at_header & (packet_type == TYPE_ROW);
  assign write_header = at_header & (packet_type == TYPE_WRITE);
  assign read_header = at_header & (packet_type == TYPE_READ);
  assign reference_header = at_header & (packet_type == TYPE_REFERENCE);
  assign unknown_header = at_header & ~row_header & ~write_header & ~read_header & ~reference_header;

  assign row_accept = first_flag | frame_open;
  assign header_row = first_flag ? 9'd0 : row_index;
  assign row_closes = last_flag | (header_row == LAST_ROW);

  // A read waits for a free response register. A load waits until every closed frame has
  // left the pipeline, so that the reference memories are never written while they are read.
  assign read_blocked = head_last & (~response_ready | read_busy);
  assign reference_blocked = ~frame_open & (frames_pending != 3'd0);
  assign header_pop = at_header & ~(read_header & read_blocked) & ~(reference_header & reference_blocked);

  // WORD HANDLING
  logic        pixel_free;
  logic        pixel_word;
  logic        padding_word;
  logic        pixel_load;
  logic        discard_word;
  logic        data_word;
  logic        low_beat;
  logic        high_beat;
  logic        parser_pop;
  logic        advance;
  logic        row_start;
  logic [9:0]  column;
  logic        row_end;
  logic [11:0] index;
  logic        index_in_range;
  logic        read_issue;

  assign pixel_free = ~pixel_valid | pixel_take;
  assign pixel_word = (state == PIXELS) & head_valid & pixel_free;
  assign padding_word = (state == PADDING) & pixel_free;
  assign pixel_load = pixel_word | padding_word;
  assign discard_word = (state == DISCARD) & head_valid;
  assign data_word = (state == WRITE_DATA) & head_valid;
  assign low_beat = (state == REFERENCE_LOW) & head_valid;
  assign high_beat = (state == REFERENCE_HIGH) & head_valid;

  assign parser_pop = header_pop | pixel_word | discard_word | data_word | low_beat | high_beat;
  assign advance = parser_pop | padding_word;
  assign pop = parser_pop & ~stall;

  assign column = row_start ? 10'd0 : pixel_x + 10'd1;
  assign row_end = (column == LAST_COLUMN);
  assign index_in_range = (index < REFERENCE_WORDS);
  assign read_issue = read_header & head_last & header_pop;

  // PARSER STATE
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (header_pop & row_header & row_accept & head_last) begin
          state_next = PADDING;
        end else if (header_pop & row_header & row_accept) begin
          state_next = PIXELS;
        end else if (header_pop & head_last) begin
          state_next = HEADER;
        end else if (header_pop & write_header) begin
          state_next = WRITE_DATA;
        end else if (header_pop & reference_header & ~frame_open) begin
          state_next = REFERENCE_LOW;
        end else if (header_pop) begin
          state_next = DISCARD;
        end
      end
      PIXELS: begin
        if (pixel_word & row_end & head_last) begin
          state_next = HEADER;
        end else if (pixel_word & row_end) begin
          state_next = DISCARD;
        end else if (pixel_word & head_last) begin
          state_next = PADDING;
        end
      end
      PADDING: begin
        if (padding_word & row_end) begin
          state_next = HEADER;
        end
      end
      WRITE_DATA: begin
        if (data_word & head_last) begin
          state_next = HEADER;
        end else if (data_word) begin
          state_next = DISCARD;
        end
      end
      REFERENCE_LOW: begin
        if (low_beat & head_last) begin
          state_next = HEADER;
        end else if (low_beat) begin
          state_next = REFERENCE_HIGH;
        end
      end
      REFERENCE_HIGH: begin
        if (high_beat & head_last) begin
          state_next = HEADER;
        end else if (high_beat) begin
          state_next = REFERENCE_LOW;
        end
      end
      default: begin
        if (discard_word & head_last) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  // STATUS FLAGS
  logic [7:0] status_next;

  assign status_next[SHORT_ROW] = (row_header & row_accept & head_last) | (pixel_word & head_last & ~row_end);
  assign status_next[LONG_ROW] = pixel_word & ~head_last & row_end;
  assign status_next[UNKNOWN_PACKET] = unknown_header;
  assign status_next[NO_FRAME] = row_header & ~row_accept;
  assign status_next[BAD_LENGTH] = (write_header & head_last) | (read_header & ~head_last) | (data_word & ~head_last);
  assign status_next[REF_DISCARD] = (reference_header & frame_open) | (low_beat & head_last) | (high_beat & ~index_in_range);
  assign status_next[ROW_NUMBER] = row_header & row_accept & (head_data[8:0] != header_row);
  assign status_next[FRAME_CLOSED] = row_header & frame_open & (first_flag | ((header_row == LAST_ROW) & ~last_flag));

  // PARSER REGISTERS
  logic       parser_clock;
  logic       write_pulse;
  logic       read_pulse;
  logic       capture_pulse;
  logic       reference_pulse;
  logic [7:0] status_pulse;
  logic       pulse_pending;
  logic       row_first;
  logic       row_last;

  assign pulse_pending = write_pulse | read_pulse | capture_pulse | reference_pulse | (status_pulse != 8'd0);

  sld_clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (((advance | frame_done | pulse_pending) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (parser_clock)
  );

  always_ff @(posedge parser_clock) begin
    if (reset_copy) begin
      state <= DISCARD;                   // the reset may have cut a packet
      frame_open <= 1'b0;
      row_index <= 9'd0;
      row_start <= 1'b1;
      frames_pending <= 3'd0;
      write_pulse <= 1'b0;
      read_pulse <= 1'b0;
      capture_pulse <= 1'b0;
      reference_pulse <= 1'b0;
      status_pulse <= 8'd0;
    end else begin
      state <= state_next;
      if (row_header & row_accept) begin
        frame_open <= ~row_closes;
        row_index <= header_row + 9'd1;
        row_start <= 1'b1;
      end else if (pixel_load) begin
        row_start <= 1'b0;
      end
      frames_pending <= frames_pending + {2'd0, row_header & first_flag} - {2'd0, frame_done};
      write_pulse <= data_word & head_last;
      read_pulse <= read_issue;
      capture_pulse <= row_header & first_flag;
      reference_pulse <= high_beat & index_in_range;
      status_pulse <= status_next;
    end
  end

  // Row flags travel with each pixel, because the next header can arrive while the last
  // pixel of a row still waits to be taken.
  always_ff @(posedge parser_clock) begin
    if (row_header & row_accept) begin
      row_first <= first_flag;
      row_last <= row_closes;
    end
  end

  // READ IN FLIGHT
  // Runs through the stall so that a response entering and leaving the output register
  // within stalled cycles is still seen.
  logic read_busy_clock;

  sld_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((read_issue & ~stall) | (read_busy & ~response_ready) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (read_busy_clock)
  );

  always_ff @(posedge read_busy_clock) begin
    if (reset_copy) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= (read_issue & ~stall) | (read_busy & response_ready);
    end
  end

  // PIXEL REGISTER
  logic pixel_clock;
  logic pixel_valid_clock;

  sld_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      ((pixel_load & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    pixel_on <= pixel_word ? head_data[9:0] : 10'd0;
    pixel_off <= pixel_word ? head_data[25:16] : 10'd0;
    pixel_x <= column;
    pixel_row_first <= row_first;
    pixel_row_last <= row_last;
  end

  sld_clock_gate u_pixel_valid_gate (
    .clk         (clk),
    .enable      (((pixel_load | pixel_take) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (pixel_valid_clock)
  );

  // The gate opens only on a load or a take, so a take without a load clears the flag.
  always_ff @(posedge pixel_valid_clock) begin
    if (reset_copy) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pixel_load | ~pixel_take;
    end
  end

  // INDEX AND PAYLOAD
  // The index is shared by register and reference packets. It counts up on each reference
  // write, and a header in the same cycle takes precedence.
  logic [31:0] payload;
  logic [31:0] low_word;
  logic        index_clock;
  logic        payload_clock;
  logic        low_clock;

  sld_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (((header_pop | reference_pulse) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock) begin
    index <= header_pop ? head_data[11:0] : index + 12'd1;
  end

  sld_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (((data_word | high_beat) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload <= head_data;
  end

  sld_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((low_beat & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= head_data;
  end

  // OUTPUTS
  // Pulses are held through a stall and shown in the first cycle without one. The reference
  // write is also masked by the pipeline reset, because the memories keep their content
  // and a word accepted after rst_n fell must not reach them.
  assign register_write = write_pulse & ~stall;
  assign register_read = read_pulse & ~stall;
  assign frame_capture = capture_pulse & ~stall;
  assign reference_write = reference_pulse & ~stall & ~reset;
  assign status_set = status_pulse & {8{~stall}};
  assign register_index = index[7:0];
  assign register_write_data = payload;
  assign reference_index = index;
  assign reference_data = {payload, low_word};

  // CHECKS
  always @(posedge clk) begin
    if (!reset_copy) begin
      assert (!(s_axis_tready && tail_valid)) else $error("input skid overflow");
      assert (!(frame_done && !stall && frames_pending == 3'd0)) else $error("frame_done with no frame pending");
      assert (!(row_header && first_flag && !stall && frames_pending == 3'd7)) else $error("frame count overflow");
      assert (!(pixel_take && !stall && !pixel_valid)) else $error("pixel taken while none is valid");
    end
  end

endmodule
