// SRAM BIST port registers, enable stages and memory guard.
module sld_bist (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             bist_en,
  input  logic [2:0]       bist_sel,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic [63:0]      bist_bm,
  output logic [63:0]      bist_dout,

  output logic             bist_hold,
  output logic             macro_bist_enable,
  output logic [5:0]       macro_bist_memory_enable,
  output logic             macro_bist_write,
  output logic             macro_bist_read,
  output logic [9:0]       macro_bist_address,
  output logic [63:0]      macro_bist_write_data,
  output logic [63:0]      macro_bist_bit_mask,
  output logic             memory_guard,
  output logic             bist_active,

  input  logic [3:0][63:0] reference_read_data,
  input  logic [63:0]      diff_read_data,
  input  logic [63:0]      map_read_data
);

  // RESET COPY
  (* keep *) logic reset_copy;  // one copy per unit, placed with it

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  // ENABLE STAGES
  // The stages take no reset, so that a reset alone never moves the macros in or out of
  // BIST mode. They fill from the pin while the reset copy holds their gate open.
  logic       stage_first;
  logic       stage_second;
  logic       stage_third;
  logic       stage_fourth;
  logic       memory_enable;
  logic       read_issue;
  logic       read_sampled;
  logic       read_returned;
  logic [2:0] select;
  logic [2:0] select_sampled;
  logic [2:0] select_returned;
  logic       control_clock;

  sld_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (bist_en | stage_first | stage_second | stage_third | stage_fourth | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // While BIST is active the reset leaves the request, select and read-data path alone, so
  // that requests keep reaching the macros and bist_dout holds through a pulse on rst_n.
  logic functional_reset;

  assign functional_reset = reset_copy & ~stage_second;

  always_ff @(posedge control_clock) begin
    if (functional_reset) begin
      memory_enable <= 1'b0;
      read_sampled <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      memory_enable <= bist_men;
      read_sampled <= read_issue;
      read_returned <= read_sampled;
    end
  end

  always_ff @(posedge control_clock) begin
    stage_first <= bist_en;
    stage_second <= stage_first;
    stage_third <= stage_second;
    stage_fourth <= stage_third;
    select_sampled <= select;
    select_returned <= select_sampled;
  end

  // The macros take A_BIST_EN at the clock edge and allow no access at the edge before,
  // at and after the one that takes a new value, so the guard spans three cycles.
  assign memory_guard = (stage_first ^ stage_second) | (stage_second ^ stage_third) | (stage_third ^ stage_fourth) | test_mode;
  assign bist_hold = stage_first | stage_second;
  assign bist_active = stage_second;
  assign macro_bist_enable = stage_second & ~test_mode;

  // REQUEST
  logic request_clock;

  sld_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((bist_en & bist_men) | functional_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    select <= bist_sel;
    macro_bist_write <= bist_wen;
    macro_bist_read <= bist_ren;
    macro_bist_address <= bist_addr;
    macro_bist_write_data <= bist_din;
    macro_bist_bit_mask <= bist_bm;
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_memory_enable
    assign macro_bist_memory_enable[macro] = memory_enable & (select == 3'(macro)) & stage_second & ~memory_guard;
  end

  assign read_issue = memory_enable & macro_bist_read & stage_second & ~memory_guard;

  // READ DATA
  // The select travels with the read, and the pin register loads only when read data
  // returns. Back-to-back reads of different macros then each return their own data, and
  // the pin holds between reads.
  logic [63:0] read_data;
  logic        dout_clock;

  always_comb begin
    case (select_returned)
      3'd0: read_data = reference_read_data[0];
      3'd1: read_data = reference_read_data[1];
      3'd2: read_data = reference_read_data[2];
      3'd3: read_data = reference_read_data[3];
      3'd4: read_data = diff_read_data;
      3'd5: read_data = map_read_data;
      default: read_data = 64'd0;
    endcase
  end

  sld_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_returned | functional_reset),
    .test_enable (scan_en),
    .gated_clk   (dout_clock)
  );

  always_ff @(posedge dout_clock) begin
    bist_dout <= read_data;
  end

endmodule
