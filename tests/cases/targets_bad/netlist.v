module rrb (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_1 ();
 DECAPx2_ASAP7_75t_SL FILLER_0_2 ();
 DFFHQNx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(n1));
 INVx1_ASAP7_75t_SL _101_ (.A(n1),
    .Y(q));
 NAND2xp5_ASAP7_75t_SL _102_ (.A(d),
    .B(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L hold1 (.A(d),
    .Y());
endmodule
