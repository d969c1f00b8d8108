module dcp_top (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;

 dcp_slice u_slice0 (.clk(clk),
    .data_out(n1),
    .data_in({b,
    a}));
 BUFx2_ASAP7_75t_R _3_ (.A(n1),
    .Y(y));
endmodule
