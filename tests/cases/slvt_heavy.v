module slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2xp33_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL \u_invert[0]  (.A(n1),
    .Y(n2));
 AND2x2_ASAP7_75t_R u_and (.A(n2),
    .B(a),
    .Y(n3));
 BUFx2_ASAP7_75t_L hold1 (.A(n3),
    .Y(n4));
 DFFHQNx1_ASAP7_75t_SL u_register (.CLK(clk),
    .D(n4),
    .QN(y));
 fakeregfile_64x64 u_macro (.rclk(clk),
    .wclk(clk));
 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 FILLER_ASAP7_75t_R fill_0 ();
 FILLERxp5_ASAP7_75t_R fill_1 ();
 DECAPx1_ASAP7_75t_L decap_0 ();
endmodule
