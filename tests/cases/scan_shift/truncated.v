module abt_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire data_0;
 wire data_1;
 wire data_2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk),
    .D(data_0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_1));
