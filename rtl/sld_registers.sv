// Configuration, status and frame settings registers.
module sld_registers #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        register_write,
  input  logic        register_read,
  input  logic [7:0]  register_index,
  input  logic [31:0] register_write_data,
  input  logic        frame_capture,
  input  logic [7:0]  status_set,
  input  logic        frame_done,

  output logic [9:0]  frame_threshold,
  output logic [6:0]  frame_min_dots,
  output logic [3:0]  frame_conf_shift,

  output logic        response_push,
  output logic [31:0] response_data
);

  localparam logic [7:0] INDEX_ID = 8'd0;
  localparam logic [7:0] INDEX_DOT_THRESHOLD = 8'd1;
  localparam logic [7:0] INDEX_MIN_DOTS = 8'd2;
  localparam logic [7:0] INDEX_CONF_SHIFT = 8'd3;
  localparam logic [7:0] INDEX_STATUS = 8'd4;
  localparam logic [7:0] INDEX_FRAME_COUNT = 8'd5;

  localparam logic [23:0] ID_CODE = 24'h534C44;
  localparam logic [9:0] RESET_DOT_THRESHOLD = 10'd64;
  localparam logic [6:0] RESET_MIN_DOTS = 7'd4;
  localparam logic [3:0] RESET_CONF_SHIFT = 4'd7;

  // RESET COPY
  (* keep *) logic reset_copy;  // one copy per unit, placed with it

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  // WRITE DECODE
  logic write_threshold;
  logic write_min_dots;
  logic write_conf_shift;
  logic write_status;

  assign write_threshold = register_write & (register_index == INDEX_DOT_THRESHOLD);
  assign write_min_dots = register_write & (register_index == INDEX_MIN_DOTS);
  assign write_conf_shift = register_write & (register_index == INDEX_CONF_SHIFT);
  assign write_status = register_write & (register_index == INDEX_STATUS);

  // SETTINGS
  logic [9:0] dot_threshold;
  logic [6:0] min_dots;
  logic [3:0] conf_shift;
  logic       threshold_clock;
  logic       min_dots_clock;
  logic       conf_shift_clock;

  sld_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((write_threshold & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (reset_copy) begin
      dot_threshold <= RESET_DOT_THRESHOLD;
    end else begin
      dot_threshold <= register_write_data[9:0];
    end
  end

  sld_clock_gate u_min_dots_gate (
    .clk         (clk),
    .enable      ((write_min_dots & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (min_dots_clock)
  );

  always_ff @(posedge min_dots_clock) begin
    if (reset_copy) begin
      min_dots <= RESET_MIN_DOTS;
    end else begin
      min_dots <= register_write_data[6:0];
    end
  end

  sld_clock_gate u_conf_shift_gate (
    .clk         (clk),
    .enable      ((write_conf_shift & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (conf_shift_clock)
  );

  always_ff @(posedge conf_shift_clock) begin
    if (reset_copy) begin
      conf_shift <= RESET_CONF_SHIFT;
    end else begin
      conf_shift <= register_write_data[3:0];
    end
  end

  // STATUS
  // A flag raised in the cycle of a clearing write is kept.
  logic [7:0] status;
  logic [7:0] status_clear;
  logic       status_clock;

  assign status_clear = write_status ? register_write_data[7:0] : 8'd0;

  sld_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((((status_set != 8'd0) | write_status) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (reset_copy) begin
      status <= 8'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // FRAME COUNT
  logic [15:0] frame_count;
  logic        frame_count_clock;

  sld_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      ((frame_done & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clock)
  );

  always_ff @(posedge frame_count_clock) begin
    if (reset_copy) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // FRAME SET
  logic frame_set_clock;

  sld_clock_gate u_frame_set_gate (
    .clk         (clk),
    .enable      ((frame_capture & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (frame_set_clock)
  );

  always_ff @(posedge frame_set_clock) begin
    if (reset_copy) begin
      frame_threshold <= RESET_DOT_THRESHOLD;
      frame_min_dots <= RESET_MIN_DOTS;
      frame_conf_shift <= RESET_CONF_SHIFT;
    end else begin
      frame_threshold <= dot_threshold;
      frame_min_dots <= min_dots;
      frame_conf_shift <= conf_shift;
    end
  end

  // READ RESPONSE
  logic [31:0] read_value;
  logic        response_pending;
  logic        response_clock;

  always_comb begin
    case (register_index)
      INDEX_ID: read_value = {ID_CODE, 8'(LANES)};
      INDEX_DOT_THRESHOLD: read_value = {22'd0, dot_threshold};
      INDEX_MIN_DOTS: read_value = {25'd0, min_dots};
      INDEX_CONF_SHIFT: read_value = {28'd0, conf_shift};
      INDEX_STATUS: read_value = {24'd0, status};
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
      default: read_value = 32'd0;
    endcase
  end

  sld_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (((register_read | response_pending) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset_copy) begin
      response_pending <= 1'b0;
    end else begin
      response_pending <= register_read;
    end
  end

  always_ff @(posedge response_clock) begin
    response_data <= read_value;
  end

  // A pulse is held through a stall and shown in the first cycle without one.
  assign response_push = response_pending & ~stall;

  // CHECKS
  always @(posedge clk) begin
    if (!reset_copy) begin
      assert (!(register_write && frame_capture)) else $error("register write and frame capture in one cycle");
    end
  end

endmodule
