module abt_cluster (clk,
    reg_req,
    reg_ack);
 input clk;
 input reg_req;
 output reg_ack;

 wire net1;
 wire net2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 BUFx2_ASAP7_75t_SL input1 (.A(reg_req),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_R \u_top_regs.ack_q$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(net2));
 INVx1_ASAP7_75t_L _201_ (.A(net2),
    .Y(reg_ack));
 BUFx12f_ASAP7_75t_R clk_top_tap_0 (.A(clk));
 abt_tile u_tile0 (.clk(clk));
 abt_tile u_tile1 (.clk(clk));
 abt_tile u_tile2 (.clk(clk));
 abt_tile u_tile3 (.clk(clk));
 abt_tile u_tile4 (.clk(clk));
 abt_tile u_tile5 (.clk(clk));
 abt_tile u_tile6 (.clk(clk));
endmodule
