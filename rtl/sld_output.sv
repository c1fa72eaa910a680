// Output buffer with read response insertion and the pipeline stall.
module sld_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  output logic [15:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        depth_push,
  input  logic [15:0] depth_word,
  input  logic        depth_first,
  input  logic        depth_last,

  input  logic        response_push,
  input  logic [31:0] response_data,
  output logic        response_ready,

  output logic        stall
);

  // RESET COPY
  (* keep *) logic reset_copy;  // one copy per unit, placed with it

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  // BUFFER CONTROL
  // The head entry drives the port. The second entry holds a word only when the buffer is
  // full, so its valid flop is the stall. A read response is armed between rows once the
  // second entry is empty, so the words already held go out first. It then enters the head
  // ahead of any depth word that arrives later, which waits in the second entry.
  logic        pop;
  logic        head_free;
  logic        arm;
  logic        response_next;
  logic        response_load;
  logic        head_load;
  logic        second_load;
  logic        response_valid;
  logic        response_armed;
  logic        response_high;
  logic        row_open;
  logic        control_clock;
  logic [18:0] head_next;
  logic [18:0] second_word;
  logic [31:0] response_word;

  assign pop = m_axis_tvalid & m_axis_tready;
  assign head_free = ~m_axis_tvalid | pop;
  assign arm = response_valid & ~response_armed & ~row_open & ~stall;
  assign response_next = response_armed | arm;
  assign response_load = response_next & head_free;
  assign head_load = head_free & (response_next | stall | depth_push);
  assign second_load = depth_push & (~head_free | response_next);

  always_comb begin
    if (response_next) begin
      head_next = response_high ? {1'b1, 2'b10, response_word[31:16]} : {1'b0, 2'b10, response_word[15:0]};
    end else if (stall) begin
      head_next = second_word;
    end else begin
      head_next = {depth_last, 1'b0, depth_first, depth_word};
    end
  end

  sld_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (depth_push | pop | response_push | arm | response_load | reset | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // The valid flop of the port is reset by the pipeline reset itself, one edge ahead of
  // the rest of the unit.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= head_load | ~head_free;
    end
  end

  always_ff @(posedge control_clock) begin
    if (reset_copy) begin
      stall <= 1'b0;
      row_open <= 1'b0;
      response_valid <= 1'b0;
      response_armed <= 1'b0;
      response_high <= 1'b0;
    end else begin
      stall <= second_load | (stall & ~(head_free & ~response_next));
      if (depth_push) begin
        row_open <= ~depth_last;
      end
      response_valid <= response_push | (response_valid & ~(response_load & response_high));
      response_armed <= response_next & ~(response_load & response_high);
      if (response_load) begin
        response_high <= ~response_high;
      end
    end
  end

  assign response_ready = ~response_valid;

  // ENTRIES
  logic head_clock;
  logic second_clock;
  logic response_clock;

  sld_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= head_next;
  end

  sld_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_word <= {depth_last, 1'b0, depth_first, depth_word};
  end

  sld_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_push | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_word <= response_data;
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset_copy) begin
      assert (!(depth_push && stall)) else $error("depth word pushed in a stalled cycle");
      assert (!(response_push && response_valid)) else $error("read response while the register is full");
    end
  end

endmodule
