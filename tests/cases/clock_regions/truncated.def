VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abt_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 500000 ) ;
COMPONENTS 7 ;
- clk_top_tap_0 BUFx24_ASAP7_75t_SL + PLACED ( 100000 240000 ) N ;
- clk_stage_tap_1 BUFx24_ASAP7_75t_SL + PLACED ( 400000 240000 ) N ;
- clkbuf_0 BUFx4_ASAP7_75t_SL + PLACED ( 110000 250000 ) N ;
- clk_gate_0 ICGx1_ASAP7_75t_R + PLACED ( 410000 250000 ) N ;
- u_top_regs.status_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 260000 ) N ;
- u_top_regs.run_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 112000 262000 ) N ;
- u_stage1.data_q\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 420000 260000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( clk_top_tap_0 A ) ( clk_stage_tap_1 A ) + USE CLOCK ;
- clk_tap_0 ( clk_top_tap_0 Y ) ( clkbuf_0 A )
  ( u_top_regs.status_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
- clk_leaf_0 ( clkbuf_0 Y ) ( u_top_regs.run_q$_DFF_P_ CLK ) + USE CLOCK ;
