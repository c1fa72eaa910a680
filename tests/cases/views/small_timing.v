module etamine_sld (clk,
    data_in,
    data_out,
    scan_out);
 input clk;
 input [1:0] data_in;
 output data_out;
 output scan_out;

 wire captured;

 sg13g2_dfrbpq_1 capture_reg (.D(data_in[0]),
    .Q(captured),
    .RESET_B(data_in[1]),
    .CLK(clk));
 sg13g2_buf_1 data_buffer (.A(captured),
    .X(data_out));
 sg13g2_buf_1 scan_buffer (.A(captured),
    .X(scan_out));
endmodule
