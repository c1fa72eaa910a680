// Written for scan_shift.py: scan_out[0] through an AND with an input that shift does not hold.
module scan_toy (clk,
    data,
    enable,
    result,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input data;
 input enable;
 output result;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire net11;
 wire net12;
 wire gated_clk;
 wire scan_out_gated_0;
 wire pipeline_reset;
 wire \count[0] ;
 wire \count[1] ;
 wire \count[2] ;
 wire \count[3] ;
 wire \shift[0] ;
 wire \shift[1] ;
 wire \shift[2] ;
 wire \u_reset_sync.meta ;
 wire \u_reset_sync.sync ;

 sg13g2_buf_1 input1 (.A(scan_en),
    .X(net1));
 sg13g2_buf_1 input2 (.A(scan_in[0]),
    .X(net2));
 sg13g2_buf_1 input3 (.A(scan_in[1]),
    .X(net3));
 sg13g2_buf_2 fanout4 (.A(net1),
    .X(net4));
 sg13g2_slgcp_1 \u_gate.u_icg  (.GATE(enable),
    .SCE(net4),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_dfrbpq_1 \u_reset_sync.meta$_DFF_P_  (.RESET_B(net5),
    .D(rst_n),
    .Q(\u_reset_sync.meta ),
    .CLK(clk));
 sg13g2_tiehi \u_reset_sync.meta$_DFF_P__5  (.L_HI(net5));
 sg13g2_dfrbpq_1 \u_reset_sync.sync$_DFF_P_  (.RESET_B(net6),
    .D(\u_reset_sync.meta ),
    .Q(\u_reset_sync.sync ),
    .CLK(clk));
 sg13g2_tiehi \u_reset_sync.sync$_DFF_P__6  (.L_HI(net6));
 sg13g2_mux2_1 _09_ (.A0(\u_reset_sync.sync ),
    .A1(rst_n),
    .S(test_mode),
    .X(_00_));
 sg13g2_inv_1 _10_ (.A(_00_),
    .Y(pipeline_reset));
 sg13g2_nor2b_1 _11_ (.A(pipeline_reset),
    .B_N(data),
    .Y(_01_));
 sg13g2_xor2_1 _12_ (.A(\count[0] ),
    .B(\count[1] ),
    .X(_02_));
 sg13g2_nor2_1 _13_ (.A(pipeline_reset),
    .B(_02_),
    .Y(_03_));
 sg13g2_nand2_1 _14_ (.A(\count[1] ),
    .B(\count[2] ),
    .Y(_04_));
 sg13g2_a21oi_1 _15_ (.A1(\count[3] ),
    .A2(_04_),
    .B1(pipeline_reset),
    .Y(_05_));
 sg13g2_nor2b_1 _16_ (.A(pipeline_reset),
    .B_N(\count[3] ),
    .Y(_06_));
 sg13g2_xnor2_1 _17_ (.A(\shift[2] ),
    .B(\count[3] ),
    .Y(_07_));
 sg13g2_inv_1 _18_ (.A(_07_),
    .Y(result));
 sg13g2_buf_1 hold7 (.A(\count[2] ),
    .X(_08_));
 sg13g2_sdfrbpq_1 \count[0]$_SDFF_PP0_  (.Q(\count[0] ),
    .CLK(clk),
    .RESET_B(net7),
    .SCD(net2),
    .D(_01_),
    .SCE(net1));
 sg13g2_tiehi \count[0]$_SDFF_PP0__7  (.L_HI(net7));
 sg13g2_sdfrbpq_1 \count[1]$_SDFF_PP0_  (.Q(\count[1] ),
    .CLK(gated_clk),
    .RESET_B(net8),
    .SCD(\count[0] ),
    .D(_03_),
    .SCE(net4));
 sg13g2_tiehi \count[1]$_SDFF_PP0__8  (.L_HI(net8));
 sg13g2_sdfrbpq_1 \count[2]$_SDFF_PP0_  (.Q(\count[2] ),
    .CLK(clk),
    .RESET_B(net9),
    .SCD(\count[1] ),
    .D(_05_),
    .SCE(net4));
 sg13g2_tiehi \count[2]$_SDFF_PP0__9  (.L_HI(net9));
 sg13g2_sdfrbpq_2 \count[3]$_SDFF_PP0_  (.Q(\count[3] ),
    .CLK(gated_clk),
    .RESET_B(net10),
    .SCD(_08_),
    .D(_06_),
    .SCE(net4));
 sg13g2_tiehi \count[3]$_SDFF_PP0__10  (.L_HI(net10));
 sg13g2_sdfrbpq_1 \shift[0]$_DFF_P_  (.Q(\shift[0] ),
    .CLK(gated_clk),
    .RESET_B(net11),
    .SCD(net3),
    .D(\count[3] ),
    .SCE(net1));
 sg13g2_tiehi \shift[0]$_DFF_P__11  (.L_HI(net11));
 sg13g2_sdfrbpq_1 \shift[1]$_DFF_P_  (.Q(\shift[1] ),
    .CLK(clk),
    .RESET_B(net12),
    .SCD(\shift[0] ),
    .D(\shift[0] ),
    .SCE(net1));
 sg13g2_tiehi \shift[1]$_DFF_P__12  (.L_HI(net12));
 sg13g2_sdfrbpq_1 \shift[2]$_DFF_P_  (.Q(\shift[2] ),
    .CLK(gated_clk),
    .RESET_B(net12),
    .SCD(\shift[1] ),
    .D(\shift[1] ),
    .SCE(net4));
 sg13g2_and2_2 scan_out_gate_0 (.A(\count[3] ),
    .B(enable),
    .X(scan_out_gated_0));
 sg13g2_buf_1 output13 (.A(scan_out_gated_0),
    .X(scan_out[0]));
 sg13g2_buf_1 output14 (.A(\shift[2] ),
    .X(scan_out[1]));
endmodule
