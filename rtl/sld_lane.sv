// Correlation lane that scores one disparity per cycle.
module sld_lane (
  input  logic            clk,
  input  logic            reset,
  input  logic            stall,
  input  logic            scan_en,
  input  logic            select_valid,
  input  logic [80:0]     query_window,
  input  logic [8:0][8:0] reference,
  output logic [13:0]     lane_score,
  output logic            lane_valid
);

  // The selection of group p is registered at the end of phase p - 1 and scored here in
  // phase p, while the query window still belongs to the slot, so lane_score of group p
  // is valid in phase p + 3.

  // WEIGHT TABLE
  function automatic logic [901:0] weight_table();
    logic [901:0] weights;
    int weight;
    weights = '0;
    weight = 1024;
    for (int count = 1; count < 82; count++) begin
      while (weight * weight * count > 1048576) begin
        weight--;
      end
      weights[11 * count +: 11] = 11'(weight);
    end
    return weights;
  endfunction

  localparam logic [901:0] WEIGHT = weight_table();

  // RESET AND CLOCK GATES
  (* keep *) logic reset_copy;  // one copy per unit, placed with it
  logic stage1_valid;
  logic stage2_valid;
  logic control_clk;
  logic data_clk;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  sld_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sld_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (((select_valid | stage1_valid | stage2_valid) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // MATCH AND DOT COUNTS
  // Selection bit 8 - c of a row is reference column x - d - 4 + c, the column of query bit c.
  // Stage 1 counts each group of three rows, which keeps the AND and a 27-bit count in one
  // cycle. Stage 2 adds the three counts in front of the weight table.
  logic [80:0]     reference_bits;
  logic [80:0]     match_bits;
  logic [2:0][4:0] match_partial;
  logic [2:0][4:0] dot_partial;

  for (genvar row = 0; row < 9; row++) begin : g_row
    for (genvar column = 0; column < 9; column++) begin : g_column
      assign reference_bits[9 * row + column] = reference[row][8 - column];
    end
  end

  assign match_bits = query_window & reference_bits;

  always_comb begin
    match_partial = '0;
    dot_partial = '0;
    for (int part = 0; part < 3; part++) begin
      for (int bit_index = 0; bit_index < 27; bit_index++) begin
        match_partial[part] += 5'(match_bits[27 * part + bit_index]);
        dot_partial[part] += 5'(reference_bits[27 * part + bit_index]);
      end
    end
  end

  // PIPELINE
  logic [2:0][4:0] stage1_match;
  logic [2:0][4:0] stage1_dots;
  logic [6:0]      dot_count;
  logic [6:0]      stage2_match;
  logic [10:0]     stage2_weight;

  assign dot_count = 7'(stage1_dots[0]) + 7'(stage1_dots[1]) + 7'(stage1_dots[2]);

  always_ff @(posedge control_clk) begin
    if (reset_copy) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      stage1_valid <= select_valid;
      stage2_valid <= stage1_valid;
      lane_valid <= stage2_valid;
    end
  end

  // The score never exceeds 9216 because the match count is at most the dot count.
  always_ff @(posedge data_clk) begin
    stage1_match <= match_partial;
    stage1_dots <= dot_partial;
    stage2_match <= 7'(stage1_match[0]) + 7'(stage1_match[1]) + 7'(stage1_match[2]);
    stage2_weight <= WEIGHT[11 * dot_count +: 11];
    lane_score <= 14'(stage2_match * stage2_weight);
  end

endmodule
