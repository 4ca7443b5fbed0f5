module abt_cluster (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [135:0] scan_in;
 output [135:0] scan_out;

 abt_tile u_tile0 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12], scan_in[11], scan_in[10], scan_in[9], scan_in[8], scan_in[7], scan_in[6], scan_in[5], scan_in[4], scan_in[3], scan_in[2], scan_in[1], scan_in[0]}), .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12], scan_out[11], scan_out[10], scan_out[9], scan_out[8], scan_out[7], scan_out[6], scan_out[5], scan_out[4], scan_out[3], scan_out[2], scan_out[1], scan_out[0]}));
 abt_tile u_tile1 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[31], scan_in[30], scan_in[29], scan_in[28], scan_in[27], scan_in[26], scan_in[25], scan_in[24], scan_in[23], scan_in[22], scan_in[21], scan_in[20], scan_in[19], scan_in[18], scan_in[17], scan_in[16]}), .scan_out({scan_out[31], scan_out[30], scan_out[29], scan_out[28], scan_out[27], scan_out[26], scan_out[25], scan_out[24], scan_out[23], scan_out[22], scan_out[21], scan_out[20], scan_out[19], scan_out[18], scan_out[17], scan_out[16]}));
 abt_tile u_tile2 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[47], scan_in[46], scan_in[45], scan_in[44], scan_in[43], scan_in[42], scan_in[41], scan_in[40], scan_in[39], scan_in[38], scan_in[37], scan_in[36], scan_in[35], scan_in[34], scan_in[33], scan_in[32]}), .scan_out({scan_out[47], scan_out[46], scan_out[45], scan_out[44], scan_out[43], scan_out[42], scan_out[41], scan_out[40], scan_out[39], scan_out[38], scan_out[37], scan_out[36], scan_out[35], scan_out[34], scan_out[33], scan_out[32]}));
 abt_tile u_tile3 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[63], scan_in[62], scan_in[61], scan_in[60], scan_in[59], scan_in[58], scan_in[57], scan_in[56], scan_in[55], scan_in[54], scan_in[53], scan_in[52], scan_in[51], scan_in[50], scan_in[49], scan_in[48]}), .scan_out({scan_out[63], scan_out[62], scan_out[61], scan_out[60], scan_out[59], scan_out[58], scan_out[57], scan_out[56], scan_out[55], scan_out[54], scan_out[53], scan_out[52], scan_out[51], scan_out[50], scan_out[49], scan_out[48]}));
 abt_tile u_tile4 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[79], scan_in[78], scan_in[77], scan_in[76], scan_in[75], scan_in[74], scan_in[73], scan_in[72], scan_in[71], scan_in[70], scan_in[69], scan_in[68], scan_in[67], scan_in[66], scan_in[65], scan_in[64]}), .scan_out({scan_out[79], scan_out[78], scan_out[77], scan_out[76], scan_out[75], scan_out[74], scan_out[73], scan_out[72], scan_out[71], scan_out[70], scan_out[69], scan_out[68], scan_out[67], scan_out[66], scan_out[65], scan_out[64]}));
 abt_tile u_tile5 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[95], scan_in[94], scan_in[93], scan_in[92], scan_in[91], scan_in[90], scan_in[89], scan_in[88], scan_in[87], scan_in[86], scan_in[85], scan_in[84], scan_in[83], scan_in[82], scan_in[81], scan_in[80]}), .scan_out({scan_out[95], scan_out[94], scan_out[93], scan_out[92], scan_out[91], scan_out[90], scan_out[89], scan_out[88], scan_out[87], scan_out[86], scan_out[85], scan_out[84], scan_out[83], scan_out[82], scan_out[81], scan_out[80]}));
 abt_tile u_tile6 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[111], scan_in[110], scan_in[109], scan_in[108], scan_in[107], scan_in[106], scan_in[105], scan_in[104], scan_in[103], scan_in[102], scan_in[101], scan_in[100], scan_in[99], scan_in[98], scan_in[97], scan_in[96]}), .scan_out({scan_out[111], scan_out[110], scan_out[109], scan_out[108], scan_out[107], scan_out[106], scan_out[105], scan_out[104], scan_out[103], scan_out[102], scan_out[101], scan_out[100], scan_out[99], scan_out[98], scan_out[97], scan_out[96]}));
 SDFHx1_ASAP7_75t_R \top_chain128.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[128]), .QN(scan_out[128]));
 SDFHx1_ASAP7_75t_R \top_chain129.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[129]), .QN(scan_out[129]));
 SDFHx1_ASAP7_75t_R \top_chain130.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[130]), .QN(scan_out[130]));
 SDFHx1_ASAP7_75t_R \top_chain131.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[131]), .QN(scan_out[131]));
 SDFHx1_ASAP7_75t_R \top_chain132.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[132]), .QN(scan_out[132]));
 SDFHx1_ASAP7_75t_R \top_chain133.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[133]), .QN(scan_out[133]));
 SDFHx1_ASAP7_75t_R \top_chain134.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[134]), .QN(scan_out[134]));
 SDFHx1_ASAP7_75t_R \top_chain135.q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[135]), .QN(scan_out[135]));
endmodule
