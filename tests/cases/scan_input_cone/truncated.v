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
