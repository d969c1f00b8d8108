module dcp_slice (clk,
    data_out,
    data_in);
 input clk;
 output data_out;
 input [1:0] data_in;

 wire _0_;

 AND2x2_ASAP7_75t_R _1_ (.A(data_in[0]),
    .B(data_in[1]),
    .Y(_0_));
 DFFHQNx1_ASAP7_75t_R _2_ (.CLK(clk),
    .D(_0_),
    .QN(data_out));
endmodule
