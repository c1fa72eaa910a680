// Four-state check that no control output of the netlist is unknown once reset has acted.
`timescale 1ns / 1ps

module reset_xprop_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  scan_out;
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_sel      (3'd0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (10'd0),
    .bist_din      (64'd0),
    .bist_bm       (64'd0),
    .bist_dout     (bist_dout)
  );

  always #4.855 clk = ~clk;

  // STIMULUS
  // rst_n is held low for the specification's minimum of 8 cycles, then the block idles.
  // With +no_reset it never goes low, which must fail the check.
  integer cycle = 0;
  integer unknown = 0;
  logic   apply_reset;

  initial begin
    apply_reset = !$test$plusargs("no_reset");
    rst_n = !apply_reset;
    repeat (8) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (unknown == 0) begin
      $display("RESET XPROP PASS: control outputs known in every cycle from the fourth edge of reset");
    end else begin
      $display("RESET XPROP FAIL: %0d unknown control output samples", unknown);
    end
    $finish;
  end

  // CHECK
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 4) begin
      // tlast and tuser are payload, qualified by m_axis_tvalid, so only the handshakes and
      // the scan outputs count as control outputs.
      if ((^{s_axis_tready, m_axis_tvalid, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        $display("cycle %0d: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser=%b scan_out=%b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out);
      end
    end
  end

endmodule
