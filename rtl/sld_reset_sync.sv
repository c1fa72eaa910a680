// Two-flop synchronizer for the asynchronous reset input.
module sld_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic sync;

  // Both stages sample rst_n, so assertion and release are synchronous.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    sync <= meta;
  end

  // In test mode the port drives the reset directly, so that scan controls it.
  assign reset = test_mode ? ~rst_n : sync;

endmodule
