// Small tile for the flat session's input cases: one register behind two
// clock buffers, so that its clock arrives later than the top's.
module abt_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_a;
  wire clk_b;
  wire qn;
  BUFx2_ASAP7_75t_R clk_buf_a (.A(clk), .Y(clk_a));
  BUFx2_ASAP7_75t_R clk_buf_b (.A(clk_a), .Y(clk_b));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk_b), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R q_inv (.A(qn), .Y(q));
endmodule
