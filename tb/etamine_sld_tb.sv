`timescale 1ns / 1ps

module etamine_sld_tb;

  localparam int LINES = 1 << 16;
  localparam int SEGMENTS = 16;
  localparam int REQUESTS = 256;
  localparam int ERROR_LIMIT = 8;
  localparam longint CYCLE_LIMIT = 600000;
  localparam int QUIET_LIMIT = 20000;
  localparam int TAIL_CYCLES = 3000;
  localparam int RESET_CYCLES = 8;

  // input lines, bits 39:36
  localparam logic [3:0] IN_WORD = 4'h0;
  localparam logic [3:0] IN_IDLE = 4'h1;
  localparam logic [3:0] IN_MARK = 4'h2;
  localparam logic [3:0] IN_DRAIN = 4'h3;
  localparam logic [3:0] IN_END = 4'hE;
  localparam logic [3:0] IN_SEGMENT = 4'hF;

  // expected lines, bits 39:36
  localparam logic [3:0] OUT_DEPTH = 4'h0;
  localparam logic [3:0] OUT_RESPONSE = 4'h1;
  localparam logic [3:0] OUT_ID = 4'h2;
  localparam logic [3:0] OUT_FRAME_COUNT = 4'h3;
  localparam logic [3:0] OUT_END = 4'hE;
  localparam logic [3:0] OUT_SEGMENT = 4'hF;

  localparam int SWITCH_DUMMY = 0;
  localparam int SWITCH_CONTINUE = 1;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_UNTIL_RESPONSE = 3;

  // CLOCK AND PORTS
  real         period_ns;
  logic        clk;
  logic        rst_n;

  logic [31:0] s_axis_tdata;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  logic [15:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        bist_en;
  logic [2:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [63:0] bist_dout;

  etamine_sld dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout)
  );

  initial begin
    clk = 1'b0;
    period_ns = 9.71;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH STATE
  string       test_name;
  string       case_name;
  int unsigned seed;
  int          error_count;
  longint      cycle;
  int          lanes;

  logic [39:0] input_lines [LINES];
  logic [39:0] expected_lines [LINES];
  logic [18:0] depth_expected [LINES];     // frame end, first, last, data
  logic [33:0] response_expected [LINES];  // kind, value
  int          input_start [SEGMENTS];
  int          depth_start [SEGMENTS + 1];
  int          response_start [SEGMENTS + 1];
  int          segment_count;
  int          depth_total;
  int          response_total;

  // stimulus controls, written only by the main process on falling edges
  int          switch_count;
  int          switch_mode;
  int          ready_mode;
  bit          driver_enable;
  bit          monitor_enable;
  bit          source_gaps;
  bit          reset_guard;
  bit          hold_exempt;
  bit          quiet_allowed;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // INPUT DRIVER
  int          input_pointer;
  int          driver_segment;
  int          driver_switches;
  int          idle_left;
  bit          driver_done;
  bit          driver_idling;
  bit          finish_packet;
  bit          drain_wait;
  int          drain_depth;
  int          drain_responses;
  bit          present_read;
  logic [31:0] driver_random;
  int          mark_count;
  int          mark_id;
  int          request_frames [REQUESTS];
  int          request_write;
  int          accepted_words;

  // filled in by the monitor
  int          depth_pointer;
  int          response_pointer;
  int          frames_taken;

  always @(posedge clk) begin : driver
    int     pointer;
    bit     busy;
    bit     blocked;
    logic [39:0] line;

    if (driver_enable && !driver_done) begin
      pointer = input_pointer;
      busy = s_axis_tvalid;
      blocked = 1'b0;
      driver_idling <= 1'b0;

      if (s_axis_tvalid && s_axis_tready) begin
        busy = 1'b0;
        accepted_words <= accepted_words + 1;
        if (present_read) begin
          request_frames[request_write % REQUESTS] <= frames_taken;
          request_write <= request_write + 1;
        end
        if (finish_packet && s_axis_tlast) begin
          finish_packet = 1'b0;
          driver_segment = driver_segment + 1;
          pointer = input_start[driver_segment];
        end else begin
          pointer = pointer + 1;
        end
      end

      // segment switch after a reset or BIST entry
      if (driver_switches != switch_count) begin
        driver_switches = switch_count;
        request_write <= 0;
        if (switch_mode == SWITCH_CONTINUE) begin
          finish_packet = 1'b1;
        end else begin
          busy = 1'b0;
          drain_wait = 1'b0;
          idle_left = 0;
          driver_segment = driver_segment + 1;
          pointer = input_start[driver_segment];
        end
      end

      if (idle_left > 0) begin
        idle_left = idle_left - 1;
        driver_idling <= 1'b1;
        blocked = 1'b1;
      end
      if (drain_wait) begin
        if (depth_pointer >= depth_start[driver_segment] + drain_depth
            && response_pointer >= response_start[driver_segment] + drain_responses) begin
          drain_wait = 1'b0;
        end else begin
          blocked = 1'b1;
        end
      end

      while (!busy && !blocked) begin
        line = input_lines[pointer];
        case (line[39:36])
          IN_WORD: begin
            driver_random = xorshift(driver_random);
            if (source_gaps && driver_random[2:0] == 3'd0) begin
              blocked = 1'b1;
            end else begin
              s_axis_tdata <= line[31:0];
              s_axis_tlast <= line[32];
              present_read <= line[33];
              busy = 1'b1;
            end
          end
          IN_IDLE: begin
            idle_left = int'(line[31:0]);
            pointer = pointer + 1;
            blocked = 1'b1;
          end
          IN_MARK: begin
            mark_id <= int'(line[31:0]);
            mark_count <= mark_count + 1;
            pointer = pointer + 1;
          end
          IN_DRAIN: begin
            drain_wait = 1'b1;
            drain_depth = int'(line[19:0]);
            drain_responses = int'(line[35:20]);
            pointer = pointer + 1;
            blocked = 1'b1;
          end
          IN_SEGMENT: begin
            // the next segment starts after a reset or BIST, the last one ends the run
            if (driver_segment == segment_count - 1) driver_done <= 1'b1;
            blocked = 1'b1;
          end
          default: begin
            fail($sformatf("bad input line %0d: %h", pointer, line));
            blocked = 1'b1;
          end
        endcase
      end

      s_axis_tvalid <= busy;
      input_pointer <= pointer;
    end else if (!driver_enable) begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // OUTPUT READY
  logic [31:0] ready_random;
  int          burst_left;
  bit          ready_phase;

  always @(posedge clk) begin : ready_pattern
    case (ready_mode)
      READY_LOW: m_axis_tready <= 1'b0;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          ready_random = xorshift(ready_random);
          ready_phase = !ready_phase;
          burst_left = ready_phase ? 1 + int'(ready_random % 150) : 1 + int'(ready_random % 64);
        end
        burst_left = burst_left - 1;
        m_axis_tready <= ready_phase;
      end
      READY_UNTIL_RESPONSE: begin
        if (m_axis_tvalid && m_axis_tready && m_axis_tuser[1] && !m_axis_tlast) begin
          m_axis_tready <= 1'b0;
        end
      end
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // OUTPUT MONITOR
  int          monitor_segment;
  int          monitor_switches;
  int          depth_limit;
  int          response_limit;
  int          request_read;
  int          response_words;
  bit          row_open;
  bit          response_half;
  logic [15:0] response_low;
  bit          hold_pending;
  logic [18:0] held_word;
  longint      first_depth_cycle;
  longint      last_depth_cycle;
  int          depth_words;
  longint      ready_low_cycles;

  always @(posedge clk) begin : monitor
    logic [18:0] expected;
    logic [33:0] response;
    logic [31:0] value;

    if (monitor_enable) begin
      if (monitor_switches != switch_count) begin
        monitor_switches = switch_count;
        monitor_segment = monitor_segment + 1;
        depth_pointer <= depth_start[monitor_segment];
        depth_limit = depth_start[monitor_segment + 1];
        response_pointer <= response_start[monitor_segment];
        response_limit = response_start[monitor_segment + 1];
        request_read = 0;
        frames_taken <= 0;
        row_open = 1'b0;
        response_half = 1'b0;
      end

      if (reset_guard) begin
        if (s_axis_tready) fail("s_axis_tready high while the block is held in reset");
        if (m_axis_tvalid) fail("m_axis_tvalid high while the block is held in reset");
      end else if (hold_pending && !hold_exempt) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the word was taken");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_word)
          fail($sformatf("word changed while not taken: %h to %h", held_word,
                         {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      end
      if (!m_axis_tready && depth_words > 0 && depth_pointer < depth_total) ready_low_cycles++;
      hold_pending = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      if (m_axis_tvalid && m_axis_tready && !reset_guard) begin
        if (m_axis_tuser[1]) begin
          // read response
          if (row_open) fail("read response inside a row of depth words");
          if (!response_half) begin
            if (m_axis_tlast) fail("first word of a read response carries tlast");
            response_low = m_axis_tdata;
            response_half = 1'b1;
            response_words <= response_words + 1;
          end else begin
            if (!m_axis_tlast) fail("second word of a read response without tlast");
            if (m_axis_tuser[0]) fail("read response with tuser[0] set");
            response_half = 1'b0;
            value = {m_axis_tdata, response_low};
            if (response_pointer >= response_limit) begin
              fail($sformatf("unexpected read response %h", value));
            end else begin
              response = response_expected[response_pointer];
              case (response[33:32])
                2'd0: if (value != response[31:0])
                  fail($sformatf("read response %0d is %h, expected %h",
                                 response_pointer, value, response[31:0]));
                2'd1: begin
                  if (value[31:8] != 24'h534C44 || !(value[7:0] == 8'd8 || value[7:0] == 8'd16))
                    fail($sformatf("ID reads %h", value));
                  else if (lanes != 0 && lanes != int'(value[7:0]))
                    fail($sformatf("ID lanes changed to %0d", value[7:0]));
                  lanes = int'(value[7:0]);
                end
                default: begin
                  if (value[31:16] != 16'd0 || int'(value[15:0]) < request_frames[request_read % REQUESTS]
                      || int'(value[15:0]) > frames_taken)
                    fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", value,
                                   request_frames[request_read % REQUESTS], frames_taken));
                end
              endcase
              response_pointer <= response_pointer + 1;
              request_read = request_read + 1;
            end
          end
        end else begin
          // depth word
          if (response_half) fail("depth word between the two words of a read response");
          if (depth_pointer >= depth_limit) begin
            fail($sformatf("unexpected depth word %h", m_axis_tdata));
          end else begin
            expected = depth_expected[depth_pointer];
            if ({m_axis_tuser[0], m_axis_tlast, m_axis_tdata} != expected[17:0])
              fail($sformatf("depth word %0d is %h (first %b last %b), expected %h (first %b last %b)",
                             depth_pointer - depth_start[monitor_segment], m_axis_tdata,
                             m_axis_tuser[0], m_axis_tlast, expected[15:0], expected[17], expected[16]));
            if (expected[18]) frames_taken <= frames_taken + 1;
            depth_pointer <= depth_pointer + 1;
          end
          row_open = !m_axis_tlast;
          if (depth_words == 0) first_depth_cycle = cycle;
          last_depth_cycle = cycle;
          depth_words = depth_words + 1;
        end
      end
    end
  end

  // WATCHDOG
  int quiet_cycles;

  always @(posedge clk) begin : watchdog
    cycle <= cycle + 1;
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || driver_idling
        || quiet_allowed || !driver_enable) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (quiet_cycles > QUIET_LIMIT) begin
      $display("ERROR cycle %0d: no transfer for %0d cycles (input line %0d, depth word %0d of %0d)",
               cycle, quiet_cycles, input_pointer, depth_pointer, depth_total);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: cycle limit reached", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // BIST READ CHECK
  logic [67:0] bist_pipe [4];   // valid, macro, data
  logic [63:0] bist_expect;
  logic [63:0] bist_last;
  bit          bist_checking;
  bit          bist_tally;      // count wrong reads instead of failing
  int          bist_reads;
  int          bist_mismatches;
  int          bist_wrong_read;
  logic [63:0] bist_wrong_dout;
  logic [63:0] bist_wrong_expect;

  always @(posedge clk) begin : bist_check
    if (bist_pipe[3][67]) begin
      if (bist_dout != bist_pipe[3][63:0]) begin
        if (bist_tally) begin
          if (bist_mismatches == 0) begin
            bist_wrong_read <= bist_reads;
            bist_wrong_dout <= bist_dout;
            bist_wrong_expect <= bist_pipe[3][63:0];
          end
          bist_mismatches <= bist_mismatches + 1;
        end else begin
          fail($sformatf("bist_dout %h, expected %h (macro %0d)", bist_dout, bist_pipe[3][63:0],
                         bist_pipe[3][66:64]));
        end
      end
      bist_last <= bist_pipe[3][63:0];
      bist_reads <= bist_reads + 1;
    end
    bist_pipe[3] <= bist_pipe[2];
    bist_pipe[2] <= bist_pipe[1];
    bist_pipe[1] <= bist_pipe[0];
    bist_pipe[0] <= {bist_checking && bist_en && bist_men && bist_ren && !bist_wen, bist_sel, bist_expect};
  end

  // FILES
  task automatic load_case();
    int segment;
    int previous_depth;
    logic [39:0] line;
    bit ended;

    $readmemh({"tests/cases/", case_name, "_in.hex"}, input_lines);
    $readmemh({"tests/cases/", case_name, "_out.hex"}, expected_lines);

    segment = 0;
    input_start[0] = 0;
    ended = 1'b0;
    for (int index = 0; index < LINES && !ended; index++) begin
      line = input_lines[index];
      if (line[39:36] == IN_END) ended = 1'b1;
      else if (line[39:36] == IN_SEGMENT && segment + 1 < SEGMENTS) begin
        segment++;
        input_start[segment] = index + 1;
      end
    end
    if (!ended) fail({"no end line in tests/cases/", case_name, "_in.hex"});
    segment_count = segment;

    segment = 0;
    depth_total = 0;
    response_total = 0;
    depth_start[0] = 0;
    response_start[0] = 0;
    previous_depth = -1;
    ended = 1'b0;
    for (int index = 0; index < LINES && !ended; index++) begin
      line = expected_lines[index];
      case (line[39:36])
        OUT_DEPTH: begin
          if (line[17] && previous_depth >= 0) depth_expected[previous_depth][18] = 1'b1;
          depth_expected[depth_total] = {1'b0, line[17:0]};
          previous_depth = depth_total;
          depth_total++;
        end
        OUT_RESPONSE: begin
          response_expected[response_total] = {2'd0, line[31:0]};
          response_total++;
        end
        OUT_ID: begin
          response_expected[response_total] = {2'd1, 32'd0};
          response_total++;
        end
        OUT_FRAME_COUNT: begin
          response_expected[response_total] = {2'd2, line[31:0]};
          response_total++;
        end
        OUT_SEGMENT: begin
          if (previous_depth >= 0) depth_expected[previous_depth][18] = 1'b1;
          previous_depth = -1;
          if (segment + 1 <= SEGMENTS) begin
            segment++;
            depth_start[segment] = depth_total;
            response_start[segment] = response_total;
          end
        end
        OUT_END: ended = 1'b1;
        default: fail($sformatf("bad expected line %0d: %h", index, line));
      endcase
    end
    if (!ended) fail({"no end line in tests/cases/", case_name, "_out.hex"});
    if (segment != segment_count) fail("input and expected files disagree on segments");
  endtask

  // STIMULUS HELPERS
  logic [31:0] test_random;

  function automatic int random_below(input int limit);
    test_random = xorshift(test_random);
    return int'(test_random % limit);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_mark(input int identifier);
    wait (mark_count > 0 && mark_id == identifier);
    @(negedge clk);
  endtask

  // Called just after a falling edge. Edge 1 is the first rising edge that samples rst_n low.
  task automatic reset_pulse(input int mode);
    $display("reset at cycle %0d, input line %0d, depth word %0d", cycle, input_pointer,
             depth_pointer - depth_start[monitor_segment]);
    rst_n = 1'b0;
    hold_exempt = 1'b1;
    cycles(3);
    switch_mode = mode;
    switch_count++;
    reset_guard = 1'b1;
    cycles(RESET_CYCLES - 3);
    rst_n = 1'b1;
    cycles(3);
    reset_guard = 1'b0;
    hold_exempt = 1'b0;
  endtask

  // Counts rising edges, because a random start value of clk can make a falling edge at time 0.
  task automatic power_on();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_guard = 1'b1;
    hold_exempt = 1'b1;
    driver_enable = 1'b1;
    monitor_enable = 1'b1;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(3);
    reset_guard = 1'b0;
    hold_exempt = 1'b0;
  endtask

  task automatic wait_for_end();
    wait (driver_done);
    wait (monitor_segment == segment_count - 1 && depth_pointer == depth_total && response_pointer == response_total);
    quiet_allowed = 1'b1;
    cycles(TAIL_CYCLES);
    if (row_open || response_half) fail("output stream ended inside a row or a read response");
  endtask

  // RESET RUN
  task automatic reset_run();
    int responses_before;

    // mid-row while depth words flow
    wait_mark(1);
    cycles(random_below(16));
    reset_pulse(SWITCH_DUMMY);

    // mid reference load
    wait_mark(2);
    cycles(random_below(8));
    reset_pulse(SWITCH_DUMMY);

    // between the two words of a read response
    wait_mark(3);
    responses_before = response_words;
    ready_mode = READY_UNTIL_RESPONSE;
    wait (response_words > responses_before && !m_axis_tready);
    @(negedge clk);
    if (!response_half) fail("no read response waiting on the port");
    cycles(random_below(3));
    reset_pulse(SWITCH_DUMMY);
    ready_mode = READY_HIGH;

    // while the output stalls
    wait_mark(4);
    ready_mode = READY_LOW;
    cycles(150);
    if (!m_axis_tvalid) fail("no depth word waiting on the port");
    if (s_axis_tready) fail("s_axis_tready high while the output buffer is full");
    reset_pulse(SWITCH_DUMMY);
    ready_mode = READY_HIGH;

    // mid-row, the source finishes the row and sends no one-word packet
    wait_mark(5);
    cycles(random_below(16));
    reset_pulse(SWITCH_CONTINUE);

    // test mode, where the port registers see rst_n from the first edge
    wait_mark(6);
    test_mode = 1'b1;
    rst_n = 1'b0;
    hold_exempt = 1'b1;
    @(negedge clk);
    switch_mode = SWITCH_DUMMY;
    switch_count++;
    reset_guard = 1'b1;
    cycles(RESET_CYCLES - 1);
    reset_guard = 1'b0;
    rst_n = 1'b1;

    // Test mode ends only after the synchronizer has seen rst_n high, to avoid a second reset.
    cycles(3);
    test_mode = 1'b0;
    hold_exempt = 1'b0;

    // a read header alone in the input, behind a response that the output holds
    wait_mark(7);
    ready_mode = READY_LOW;
    cycles(40);
    if (!m_axis_tvalid) fail("no read response waiting on the port");
    reset_pulse(SWITCH_DUMMY);
    ready_mode = READY_HIGH;
  endtask

  // BIST RUN
  task automatic bist_access(input bit write, input int macro, input int address,
                             input logic [63:0] data, input logic [63:0] mask);
    bist_sel = 3'(macro);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = 10'(address);
    if (macro >= 4) bist_addr[9:8] = 2'(random_below(4));
    bist_din = write ? data : {xorshift(test_random), xorshift(~test_random)};
    bist_bm = write ? mask : 64'hFFFF_FFFF_FFFF_FFFF;
    bist_expect = data;
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  function automatic int bist_base(input int macro, input int bit_index);
    int depth;
    depth = macro < 4 ? 1024 : 256;
    return (bit_index * (depth / 64)) ^ (bit_index % 2 == 1 ? depth / 64 - 1 : 0);
  endfunction

  task automatic bist_macro(input int macro);
    int base [64];
    logic [63:0] ones;
    logic [63:0] data;
    ones = '1;
    for (int bit_index = 0; bit_index < 64; bit_index++) base[bit_index] = bist_base(macro, bit_index);

    // walking one and walking zero
    for (int bit_index = 0; bit_index < 64; bit_index++)
      bist_access(1'b1, macro, base[bit_index], 64'd1 << bit_index, ones);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      bist_access(1'b1, macro, base[bit_index] ^ 2, ~(64'd1 << bit_index), ones);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      bist_access(1'b0, macro, base[bit_index], 64'd1 << bit_index, ones);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      bist_access(1'b0, macro, base[bit_index] ^ 2, ~(64'd1 << bit_index), ones);

    // bit mask, both polarities
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      bist_access(1'b1, macro, base[bit_index] ^ 1, 64'd0, ones);
      bist_access(1'b1, macro, base[bit_index] ^ 1, ones, 64'd1 << bit_index);
      bist_access(1'b1, macro, base[bit_index] ^ 3, ones, ones);
      bist_access(1'b1, macro, base[bit_index] ^ 3, 64'd0, ~(64'd1 << bit_index));
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      bist_access(1'b0, macro, base[bit_index] ^ 1, 64'd1 << bit_index, ones);
      bist_access(1'b0, macro, base[bit_index] ^ 3, 64'd1 << bit_index, ones);
    end

    // read in the cycle after the write
    for (int pair = 0; pair < 8; pair++) begin
      data = {xorshift(test_random), xorshift(~test_random)};
      test_random = xorshift(test_random);
      bist_access(1'b1, macro, base[8 * pair + 3], data, ones);
      bist_access(1'b0, macro, base[8 * pair + 3], data, ones);
    end

    // read data holds while no read follows
    cycles(4);
    for (int wait_cycle = 0; wait_cycle < 6; wait_cycle++) begin
      if (bist_dout != bist_last) fail($sformatf("bist_dout of macro %0d changed without a read", macro));
      @(negedge clk);
    end
  endtask

  // Enters BIST mid-frame with the output stalled and the buffer full.
  task automatic bist_enter();
    wait_mark(1);
    ready_mode = READY_LOW;
    cycles(200);
    if (!m_axis_tvalid) fail("no depth word waiting on the port before BIST");
    if (s_axis_tready) fail("s_axis_tready high while the output buffer is full");

    bist_en = 1'b1;
    hold_exempt = 1'b1;
    cycles(3);
    switch_mode = SWITCH_DUMMY;
    switch_count++;
    reset_guard = 1'b1;
    quiet_allowed = 1'b1;
    cycles(8);
  endtask

  task automatic bist_leave();
    cycles(8);
    bist_en = 1'b0;
    cycles(3);
    reset_guard = 1'b0;
    hold_exempt = 1'b0;
    quiet_allowed = 1'b0;
    ready_mode = READY_HIGH;
  endtask

  task automatic bist_run();
    bist_enter();
    bist_checking = 1'b1;
    for (int macro = 0; macro < 6; macro++) bist_macro(macro);
    bist_checking = 1'b0;
    if (bist_reads != 6 * 264) fail($sformatf("%0d BIST reads checked", bist_reads));

    // rst_n low for 8 cycles, with a read request sampled at the third edge, where the units
    // take their reset. The data of reads through a reset is checked by the bist_reset run.
    rst_n = 1'b0;
    cycles(2);
    bist_access(1'b0, 0, bist_base(0, 0), 64'd1, '1);
    cycles(RESET_CYCLES - 3);
    rst_n = 1'b1;
    cycles(RESET_CYCLES);

    // BIST and the memory contents survive
    bist_checking = 1'b1;
    for (int macro = 0; macro < 6; macro++) begin
      bist_access(1'b0, macro, bist_base(macro, 5), 64'd1 << 5, '1);
      bist_access(1'b0, macro, bist_base(macro, 6) ^ 2, ~(64'd1 << 6), '1);
    end
    cycles(4);
    bist_checking = 1'b0;
    if (bist_reads != 6 * 266) fail($sformatf("%0d BIST reads checked after the reset", bist_reads));
    bist_leave();
  endtask

  // BIST RESET RUN
  localparam int BURST = 30;
  logic [63:0] burst_data [BURST];

  function automatic logic [63:0] random_word();
    logic [63:0] value;
    test_random = xorshift(test_random);
    value[63:32] = test_random;
    test_random = xorshift(test_random);
    value[31:0] = test_random;
    return value;
  endfunction

  task automatic bist_noise();
    bist_sel = 3'(random_below(8));
    bist_men = 1'b0;
    bist_wen = 1'(random_below(2));
    bist_ren = 1'(random_below(2));
    bist_addr = 10'(random_below(1024));
    bist_din = random_word();
    bist_bm = random_word();
  endtask

  // Word i of the burst is sampled at edge i - 1. With a reset, edge 1 is the first edge that
  // samples rst_n low, and rst_n is low for edges 1 to 20.
  task automatic bist_burst(input bit write, input int macro, input int address, input bit reset);
    for (int index = 0; index < BURST; index++) begin
      if (reset && index == 2) rst_n = 1'b0;
      if (reset && index == 22) rst_n = 1'b1;
      bist_access(write, macro, address + index, burst_data[index], '1);
    end
  endtask

  // A wrong word is counted rather than failed, so that one burst gives one error line.
  task automatic bist_read_burst(input int macro, input int address, input bit reset, input string what);
    int reads_before;

    reads_before = bist_reads;
    bist_mismatches = 0;
    bist_tally = 1'b1;
    bist_checking = 1'b1;
    bist_burst(1'b0, macro, address, reset);
    bist_checking = 1'b0;
    cycles(4);
    bist_tally = 1'b0;

    if (bist_reads - reads_before != BURST)
      fail($sformatf("%0d of %0d BIST reads checked (%s)", bist_reads - reads_before, BURST, what));
    if (bist_mismatches > 0)
      fail($sformatf("%s, macro %0d: %0d of %0d words wrong, first word %0d (address %0d) is %h, expected %h",
                     what, macro, bist_mismatches, BURST, bist_wrong_read - reads_before,
                     address + bist_wrong_read - reads_before, bist_wrong_dout, bist_wrong_expect));
  endtask

  task automatic bist_write_case(input int macro, input int address);
    for (int index = 0; index < BURST; index++) burst_data[index] = random_word();
    bist_burst(1'b1, macro, address, 1'b0);

    for (int index = 0; index < BURST; index++) burst_data[index] = random_word();
    bist_burst(1'b1, macro, address, 1'b1);
    bist_read_burst(macro, address, 1'b0, "writes through a reset");
  endtask

  task automatic bist_read_case(input int macro, input int address);
    for (int index = 0; index < BURST; index++) burst_data[index] = random_word();
    bist_burst(1'b1, macro, address, 1'b0);
    bist_read_burst(macro, address, 1'b1, "reads through a reset");
  endtask

  // One read, then men low and the other pins at random while rst_n is low for 12 cycles. The
  // reset starts at edge lead after the read, so lead 0 and 1 put the read at edge 1 and 0.
  task automatic bist_hold_case(input int macro, input int address, input int lead);
    logic [63:0] data;
    int wrong_cycles;
    int first_wrong;

    data = random_word();
    bist_access(1'b1, macro, address, data, '1);
    bist_checking = 1'b1;
    if (lead == 0) rst_n = 1'b0;
    bist_access(1'b0, macro, address, data, '1);
    bist_checking = 1'b0;

    wrong_cycles = 0;
    first_wrong = 0;
    for (int step = 1; step <= lead + 32; step++) begin
      if (step == lead) rst_n = 1'b0;
      if (step == lead + 12) rst_n = 1'b1;
      bist_noise();
      @(negedge clk);
      if (step >= 3 && bist_dout != data) begin
        if (wrong_cycles == 0) first_wrong = step;
        wrong_cycles++;
      end
    end
    bist_wen = 1'b0;
    bist_ren = 1'b0;

    if (wrong_cycles > 0)
      fail($sformatf("bist_dout of macro %0d left the read data in %0d cycles without a read, first after edge %0d, rst_n low from edge %0d",
                     macro, wrong_cycles, first_wrong, lead));
  endtask

  task automatic bist_reset_run();
    bist_enter();

    // writes through a reset
    bist_write_case(2, 240);
    bist_write_case(5, 200);

    // bist_dout through a reset
    bist_hold_case(1, 17, 6);
    bist_hold_case(2, 900, 1);
    bist_hold_case(3, 333, 0);
    bist_hold_case(4, 64, 1);
    bist_hold_case(5, 129, 0);
    cycles(4);

    // reads through a reset
    bist_read_case(0, 500);
    if (bist_reads != 3 * BURST + 5) fail($sformatf("%0d BIST reads checked", bist_reads));
    bist_leave();
  endtask

  // MAIN
  initial begin : main
    real cycles_per_pixel;
    real throughput;
    real low_share;

    // every bench variable starts defined, as gate-level runs fill the rest at random
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    error_count = 0;
    cycle = 0;
    lanes = 0;
    switch_count = 0;
    switch_mode = SWITCH_DUMMY;
    ready_mode = READY_HIGH;
    driver_enable = 1'b0;
    monitor_enable = 1'b0;
    source_gaps = 1'b0;
    reset_guard = 1'b0;
    hold_exempt = 1'b0;
    quiet_allowed = 1'b0;
    input_pointer = 0;
    driver_segment = 0;
    driver_switches = 0;
    idle_left = 0;
    driver_done = 1'b0;
    driver_idling = 1'b0;
    finish_packet = 1'b0;
    drain_wait = 1'b0;
    drain_depth = 0;
    drain_responses = 0;
    present_read = 1'b0;
    mark_count = 0;
    mark_id = 0;
    request_write = 0;
    accepted_words = 0;
    burst_left = 0;
    ready_phase = 1'b0;
    ready_low_cycles = 0;
    monitor_segment = 0;
    monitor_switches = 0;
    request_read = 0;
    response_words = 0;
    row_open = 1'b0;
    response_half = 1'b0;
    response_low = '0;
    hold_pending = 1'b0;
    held_word = '0;
    first_depth_cycle = 0;
    last_depth_cycle = 0;
    depth_words = 0;
    frames_taken = 0;
    quiet_cycles = 0;
    bist_expect = '0;
    bist_last = '0;
    bist_checking = 1'b0;
    bist_tally = 1'b0;
    bist_reads = 0;
    bist_mismatches = 0;
    bist_wrong_read = 0;
    bist_wrong_dout = '0;
    bist_wrong_expect = '0;
    for (int stage = 0; stage < 4; stage++) bist_pipe[stage] = '0;
    for (int index = 0; index < REQUESTS; index++) request_frames[index] = 0;
    for (int index = 0; index < LINES; index++) begin
      input_lines[index] = {IN_END, 36'd0};
      expected_lines[index] = {OUT_END, 36'd0};
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    case (test_name)
      "stall": case_name = "workload";
      "bist_reset": case_name = "bist";
      default: case_name = test_name;
    endcase
    driver_random = 32'h9E37_79B9 ^ seed;
    ready_random = 32'h85EB_CA6B ^ (seed * 32'd2654435761);
    test_random = 32'hC2B2_AE35 ^ (seed * 32'd40503);
    if (ready_random == 0) ready_random = 1;
    if (test_random == 0) test_random = 1;

    load_case();
    if (error_count > 0 || segment_count == 0) begin
      $display("ERROR: no usable vectors for case %s", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    depth_limit = depth_start[1];
    response_limit = response_start[1];
    depth_pointer = 0;
    response_pointer = 0;
    $display("test %s: %0d segments, %0d depth words, %0d read responses, period %0.3f ns",
             test_name, segment_count, depth_total, response_total, period_ns);

    case (test_name)
      "stall": ready_mode = READY_BURSTS;
      "registers", "packets": begin
        ready_mode = READY_BURSTS;
        source_gaps = 1'b1;
      end
      default: ;
    endcase

    power_on();

    case (test_name)
      "reset": reset_run();
      "bist": bist_run();
      "bist_reset": bist_reset_run();
      default: ;
    endcase
    wait_for_end();

    $display("%0d cycles, %0d words accepted, %0d depth words, %0d read responses",
             cycle, accepted_words, depth_words, response_pointer);
    if (test_name == "workload" || test_name == "stall") begin
      if (lanes == 0) fail("LANES unknown, ID was not read");
      if (depth_words < 2) fail("too few depth words for a figure");
    end
    if (test_name == "workload" && error_count == 0) begin
      cycles_per_pixel = real'(last_depth_cycle - first_depth_cycle) / real'(depth_words - 1);
      $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    end
    if (test_name == "stall" && error_count == 0) begin
      throughput = 100.0 * real'(depth_words - 1) * (64.0 / real'(lanes))
                   / real'(last_depth_cycle - first_depth_cycle);
      low_share = 100.0 * real'(ready_low_cycles) / real'(last_depth_cycle - first_depth_cycle + 1);
      $display("m_axis_tready low in %0.1f%% of cycles", low_share);
      $display("FIGURE stall_throughput_pct %0.2f", throughput);
    end

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
