module etamine_sld (clk,
    data_in,
    data_out,
    scan_out);
 input clk;
 input [1:0] data_in;
 output data_out;
 output scan_out;

endmodule
