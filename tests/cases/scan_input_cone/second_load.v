module abt_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire head_0;
 wire data_0;
 wire head_1;
 wire data_1;
 wire head_2;
 wire data_2;
 wire head_3;
 wire data_3;
 wire head_4;
 wire data_4;
 wire head_5;
 wire data_5;
 wire head_6;
 wire data_6;
 wire head_7;
 wire data_7;
 wire head_8;
 wire data_8;
 wire head_9;
 wire data_9;
 wire head_10;
 wire data_10;
 wire head_11;
 wire data_11;
 wire head_12;
 wire data_12;
 wire head_13;
 wire data_13;
 wire head_14;
 wire data_14;
 wire head_15;
 wire data_15;

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]), .Y(head_0));
 SDFHx1_ASAP7_75t_R \chain0.q$_DFF_P_  (.CLK(clk), .D(data_0), .SE(scan_en), .SI(head_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.q$_DFF_P_  (.CLK(clk), .D(data_1), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain2.q$_DFF_P_  (.CLK(clk), .D(scan_in[3]), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain3.q$_DFF_P_  (.CLK(clk), .D(data_3), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 BUFx2_ASAP7_75t_R input4 (.A(scan_in[4]), .Y(head_4));
 SDFHx1_ASAP7_75t_R \chain4.q$_DFF_P_  (.CLK(clk), .D(data_4), .SE(scan_en), .SI(head_4), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \chain5.q$_DFF_P_  (.CLK(clk), .D(data_5), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \chain6.q$_DFF_P_  (.CLK(clk), .D(data_6), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \chain7.q$_DFF_P_  (.CLK(clk), .D(data_7), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 BUFx2_ASAP7_75t_R input8 (.A(scan_in[8]), .Y(head_8));
 SDFHx1_ASAP7_75t_R \chain8.q$_DFF_P_  (.CLK(clk), .D(data_8), .SE(scan_en), .SI(head_8), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R \chain9.q$_DFF_P_  (.CLK(clk), .D(data_9), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R \chain10.q$_DFF_P_  (.CLK(clk), .D(data_10), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R \chain11.q$_DFF_P_  (.CLK(clk), .D(data_11), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 BUFx2_ASAP7_75t_R input12 (.A(scan_in[12]), .Y(head_12));
 SDFHx1_ASAP7_75t_R \chain12.q$_DFF_P_  (.CLK(clk), .D(data_12), .SE(scan_en), .SI(head_12), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R \chain13.q$_DFF_P_  (.CLK(clk), .D(data_13), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R \chain14.q$_DFF_P_  (.CLK(clk), .D(data_14), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R \chain15.q$_DFF_P_  (.CLK(clk), .D(data_15), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
