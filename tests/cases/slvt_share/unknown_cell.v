module abt_tile (clk,
    rb_req,
    rb_ack,
    scan_in,
    scan_out);
 input clk;
 input rb_req;
 output rb_ack;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire \u_regs.req_q ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 DECAPx2_ASAP7_75t_R DECAP_0_2 ();
 BUFx2_ASAP7_75t_SL input1 (.A(rb_req),
    .Y(net1));
 INVx1_ASAP7_75t_SL _101_ (.A(net1),
    .Y(net2));
 NAND2xp33_ASAP7_75t_L _102_ (.A(net2),
    .B(\u_regs.req_q ),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \u_regs.req_q$_DFF_P_  (.CLK(clk),
    .D(net3),
    .SE(scan_in[1]),
    .SI(scan_in[0]),
    .QN(\u_regs.req_q ));
 SDFHx1_ASAP7_75t_R \u_regs.ack_q$_DFF_P_  (.CLK(clk),
    .D(net2),
    .SE(scan_in[1]),
    .SI(\u_regs.req_q ),
    .QN(scan_out[0]));
 BUFx4_ASAP7_75t_SL output1 (.A(scan_out[0]),
    .Y(rb_ack));
 INVx2_ASAP7_75t_L _103_ (.A(net1),
    .Y(scan_out[1]));
 abt_half_adder _104_ (.A(net1),
    .B(net2));
 AND2x2_ASAP7_75t_L _105_ (.A(net2),
    .B(net3));
 OR2x2_ASAP7_75t_L _106_ (.A(net1),
    .B(net3));
 fakeram_256x128 u_bank_dk0 (.clk(clk),
    .ce_in(net1));
endmodule
