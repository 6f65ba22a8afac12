module pacaya_rpe (clk,
    rst_n,
    s_axis_tvalid,
    s_axis_tready);
 input clk;
 input rst_n;
 input s_axis_tvalid;
 output s_axis_tready;

 wire _0001_;
 wire net1;
 wire net2;
 wire \u_ingress.beat_valid ;

 sg13g2_nand2_1 _1001_ (.A(net1),
    .B(\u_ingress.beat_valid ),
    .Y(_0001_));
 sg13g2_sdfrbpq_1 \u_ingress.beat_valid$_DFF_PN0_  (.CLK(clk),
    .D(_0001_),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .SCE(1'b0),
    .Q(\u_ingress.beat_valid ));
 sg13g2_buf_1 input1 (.A(s_axis_tvalid),
    .X(net1));
 sg13g2_buf_1 output2 (.A(\u_ingress.beat_valid ),
    .X(s_axis_tready));
 sg13g2_tiehi \u_ingress.beat_valid$_DFF_PN0__3  (.L_HI(net2));
 sg13g2_fill_2 FILLER_0_0 ();
 rpe_slice u_slice0 (.clk(clk));
endmodule
