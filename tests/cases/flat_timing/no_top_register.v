// Small cluster for the flat session's input cases: eight tiles in a
// chain and no register of the top.
module abt_cluster (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire top_qn;
  BUFx2_ASAP7_75t_R top_buf (.A(din), .Y(n0));
  abt_tile u_tile0 (.clk(clk), .d(n0), .q(n1));
  abt_tile u_tile1 (.clk(clk), .d(n1), .q(n2));
  abt_tile u_tile2 (.clk(clk), .d(n2), .q(n3));
  abt_tile u_tile3 (.clk(clk), .d(n3), .q(n4));
  abt_tile u_tile4 (.clk(clk), .d(n4), .q(n5));
  abt_tile u_tile5 (.clk(clk), .d(n5), .q(n6));
  abt_tile u_tile6 (.clk(clk), .d(n6), .q(n7));
  abt_tile u_tile7 (.clk(clk), .d(n7), .q(n8));
  BUFx2_ASAP7_75t_R out_buf (.A(n8), .Y(dout));
endmodule
