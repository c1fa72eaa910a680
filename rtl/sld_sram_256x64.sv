// Wrapper of the 256x64 single-port SRAM macro with its BIST port.
module sld_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,
  input  logic [63:0] bist_bit_mask
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_BM        (bit_mask),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  // The macro allows no access in the cycle before, at and after a change of A_BIST_EN.
  logic access;

  assign access = enable | bist_memory_enable;

  assert property (@(posedge clk) !((bist_enable != $past(bist_enable)) && (access || $past(access))))
    else $error("SRAM accessed at a change of A_BIST_EN");

  assert property (@(posedge clk) !(($past(bist_enable) != $past(bist_enable, 2)) && access))
    else $error("SRAM accessed after a change of A_BIST_EN");

endmodule
