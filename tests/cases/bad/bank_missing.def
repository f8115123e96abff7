# Eight banks with one register a group, and no write data register for F1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 120000 ) ;
COMPONENTS 47 ;
    - u_bank_l0.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_bank_l0.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 60000 ) N ;
    - u_lane.l0_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 62160 ) N ;
    - u_shuffle.bank_l0_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 64320 ) N ;
    - u_shuffle.bank_l0_we_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 66480 ) N ;
    - u_shuffle.bank_l0_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 68640 ) N ;
    - u_bank_l1.u_macro fakeram_256x64 + FIXED ( 58000 10000 ) N ;
    - u_bank_l1.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 78000 60000 ) N ;
    - u_lane.l1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 78000 62160 ) N ;
    - u_shuffle.bank_l1_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 78000 64320 ) N ;
    - u_shuffle.bank_l1_we_q SDFHx1_ASAP7_75t_L + PLACED ( 78000 66480 ) N ;
    - u_shuffle.bank_l1_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 78000 68640 ) N ;
    - u_bank_l2.u_macro fakeram_256x64 + FIXED ( 106000 10000 ) N ;
    - u_bank_l2.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 126000 60000 ) N ;
    - u_lane.l2_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 126000 62160 ) N ;
    - u_shuffle.bank_l2_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 126000 64320 ) N ;
    - u_shuffle.bank_l2_we_q SDFHx1_ASAP7_75t_L + PLACED ( 126000 66480 ) N ;
    - u_shuffle.bank_l2_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 126000 68640 ) N ;
    - u_bank_l3.u_macro fakeram_256x64 + FIXED ( 154000 10000 ) N ;
    - u_bank_l3.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 174000 60000 ) N ;
    - u_lane.l3_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 174000 62160 ) N ;
    - u_shuffle.bank_l3_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 174000 64320 ) N ;
    - u_shuffle.bank_l3_we_q SDFHx1_ASAP7_75t_L + PLACED ( 174000 66480 ) N ;
    - u_shuffle.bank_l3_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 174000 68640 ) N ;
    - u_bank_p0.u_macro fakeram_256x64 + FIXED ( 202000 10000 ) N ;
    - u_bank_p0.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 222000 60000 ) N ;
    - u_lane.p0_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 222000 62160 ) N ;
    - u_shuffle.bank_p0_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 222000 64320 ) N ;
    - u_shuffle.bank_p0_we_q SDFHx1_ASAP7_75t_L + PLACED ( 222000 66480 ) N ;
    - u_shuffle.bank_p0_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 222000 68640 ) N ;
    - u_bank_p1.u_macro fakeram_256x64 + FIXED ( 250000 10000 ) N ;
    - u_bank_p1.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 270000 60000 ) N ;
    - u_lane.p1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 270000 62160 ) N ;
    - u_shuffle.bank_p1_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 270000 64320 ) N ;
    - u_shuffle.bank_p1_we_q SDFHx1_ASAP7_75t_L + PLACED ( 270000 66480 ) N ;
    - u_shuffle.bank_p1_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 270000 68640 ) N ;
    - u_bank_f0.u_macro fakeram_256x64 + FIXED ( 298000 10000 ) N ;
    - u_bank_f0.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 318000 60000 ) N ;
    - u_lane.f0_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 318000 62160 ) N ;
    - u_shuffle.bank_f0_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 318000 64320 ) N ;
    - u_shuffle.bank_f0_we_q SDFHx1_ASAP7_75t_L + PLACED ( 318000 66480 ) N ;
    - u_shuffle.bank_f0_wdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 318000 68640 ) N ;
    - u_bank_f1.u_macro fakeram_256x64 + FIXED ( 346000 10000 ) N ;
    - u_bank_f1.read_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 366000 60000 ) N ;
    - u_lane.f1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 366000 62160 ) N ;
    - u_shuffle.bank_f1_addr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 366000 64320 ) N ;
    - u_shuffle.bank_f1_we_q SDFHx1_ASAP7_75t_L + PLACED ( 366000 66480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 0 ) N ;
END PINS
NETS 40 ;
    - clk ( PIN clk ) ( u_bank_l0.u_macro clk ) ( u_bank_l0.read_data_q\[0\] CLK ) ( u_lane.l0_q\[0\] CLK ) ( u_shuffle.bank_l0_addr_q\[0\] CLK ) ( u_shuffle.bank_l0_we_q CLK ) ( u_shuffle.bank_l0_wdata_q\[0\] CLK ) ( u_bank_l1.u_macro clk ) ( u_bank_l1.read_data_q\[0\] CLK ) ( u_lane.l1_q\[0\] CLK ) ( u_shuffle.bank_l1_addr_q\[0\] CLK ) ( u_shuffle.bank_l1_we_q CLK ) ( u_shuffle.bank_l1_wdata_q\[0\] CLK ) ( u_bank_l2.u_macro clk ) ( u_bank_l2.read_data_q\[0\] CLK ) ( u_lane.l2_q\[0\] CLK ) ( u_shuffle.bank_l2_addr_q\[0\] CLK ) ( u_shuffle.bank_l2_we_q CLK ) ( u_shuffle.bank_l2_wdata_q\[0\] CLK ) ( u_bank_l3.u_macro clk ) ( u_bank_l3.read_data_q\[0\] CLK ) ( u_lane.l3_q\[0\] CLK ) ( u_shuffle.bank_l3_addr_q\[0\] CLK ) ( u_shuffle.bank_l3_we_q CLK ) ( u_shuffle.bank_l3_wdata_q\[0\] CLK ) ( u_bank_p0.u_macro clk ) ( u_bank_p0.read_data_q\[0\] CLK ) ( u_lane.p0_q\[0\] CLK ) ( u_shuffle.bank_p0_addr_q\[0\] CLK ) ( u_shuffle.bank_p0_we_q CLK ) ( u_shuffle.bank_p0_wdata_q\[0\] CLK ) ( u_bank_p1.u_macro clk ) ( u_bank_p1.read_data_q\[0\] CLK ) ( u_lane.p1_q\[0\] CLK ) ( u_shuffle.bank_p1_addr_q\[0\] CLK ) ( u_shuffle.bank_p1_we_q CLK ) ( u_shuffle.bank_p1_wdata_q\[0\] CLK ) ( u_bank_f0.u_macro clk ) ( u_bank_f0.read_data_q\[0\] CLK ) ( u_lane.f0_q\[0\] CLK ) ( u_shuffle.bank_f0_addr_q\[0\] CLK ) ( u_shuffle.bank_f0_we_q CLK ) ( u_shuffle.bank_f0_wdata_q\[0\] CLK ) ( u_bank_f1.u_macro clk ) ( u_bank_f1.read_data_q\[0\] CLK ) ( u_lane.f1_q\[0\] CLK ) ( u_shuffle.bank_f1_addr_q\[0\] CLK ) ( u_shuffle.bank_f1_we_q CLK ) + USE CLOCK ;
    - l0_read ( u_bank_l0.u_macro rd_out[0] ) ( u_bank_l0.read_data_q\[0\] D ) + USE SIGNAL ;
    - l0_array ( u_bank_l0.read_data_q\[0\] QN ) ( u_lane.l0_q\[0\] D ) + USE SIGNAL ;
    - l0_addr ( u_shuffle.bank_l0_addr_q\[0\] QN ) ( u_bank_l0.u_macro addr_in[0] ) + USE SIGNAL ;
    - l0_we ( u_shuffle.bank_l0_we_q QN ) ( u_bank_l0.u_macro we_in ) ( u_bank_l0.u_macro ce_in ) + USE SIGNAL ;
    - l0_wdata ( u_shuffle.bank_l0_wdata_q\[0\] QN ) ( u_bank_l0.u_macro wd_in[0] ) + USE SIGNAL ;
    - l1_read ( u_bank_l1.u_macro rd_out[0] ) ( u_bank_l1.read_data_q\[0\] D ) + USE SIGNAL ;
    - l1_array ( u_bank_l1.read_data_q\[0\] QN ) ( u_lane.l1_q\[0\] D ) + USE SIGNAL ;
    - l1_addr ( u_shuffle.bank_l1_addr_q\[0\] QN ) ( u_bank_l1.u_macro addr_in[0] ) + USE SIGNAL ;
    - l1_we ( u_shuffle.bank_l1_we_q QN ) ( u_bank_l1.u_macro we_in ) ( u_bank_l1.u_macro ce_in ) + USE SIGNAL ;
    - l1_wdata ( u_shuffle.bank_l1_wdata_q\[0\] QN ) ( u_bank_l1.u_macro wd_in[0] ) + USE SIGNAL ;
    - l2_read ( u_bank_l2.u_macro rd_out[0] ) ( u_bank_l2.read_data_q\[0\] D ) + USE SIGNAL ;
    - l2_array ( u_bank_l2.read_data_q\[0\] QN ) ( u_lane.l2_q\[0\] D ) + USE SIGNAL ;
    - l2_addr ( u_shuffle.bank_l2_addr_q\[0\] QN ) ( u_bank_l2.u_macro addr_in[0] ) + USE SIGNAL ;
    - l2_we ( u_shuffle.bank_l2_we_q QN ) ( u_bank_l2.u_macro we_in ) ( u_bank_l2.u_macro ce_in ) + USE SIGNAL ;
    - l2_wdata ( u_shuffle.bank_l2_wdata_q\[0\] QN ) ( u_bank_l2.u_macro wd_in[0] ) + USE SIGNAL ;
    - l3_read ( u_bank_l3.u_macro rd_out[0] ) ( u_bank_l3.read_data_q\[0\] D ) + USE SIGNAL ;
    - l3_array ( u_bank_l3.read_data_q\[0\] QN ) ( u_lane.l3_q\[0\] D ) + USE SIGNAL ;
    - l3_addr ( u_shuffle.bank_l3_addr_q\[0\] QN ) ( u_bank_l3.u_macro addr_in[0] ) + USE SIGNAL ;
    - l3_we ( u_shuffle.bank_l3_we_q QN ) ( u_bank_l3.u_macro we_in ) ( u_bank_l3.u_macro ce_in ) + USE SIGNAL ;
    - l3_wdata ( u_shuffle.bank_l3_wdata_q\[0\] QN ) ( u_bank_l3.u_macro wd_in[0] ) + USE SIGNAL ;
    - p0_read ( u_bank_p0.u_macro rd_out[0] ) ( u_bank_p0.read_data_q\[0\] D ) + USE SIGNAL ;
    - p0_array ( u_bank_p0.read_data_q\[0\] QN ) ( u_lane.p0_q\[0\] D ) + USE SIGNAL ;
    - p0_addr ( u_shuffle.bank_p0_addr_q\[0\] QN ) ( u_bank_p0.u_macro addr_in[0] ) + USE SIGNAL ;
    - p0_we ( u_shuffle.bank_p0_we_q QN ) ( u_bank_p0.u_macro we_in ) ( u_bank_p0.u_macro ce_in ) + USE SIGNAL ;
    - p0_wdata ( u_shuffle.bank_p0_wdata_q\[0\] QN ) ( u_bank_p0.u_macro wd_in[0] ) + USE SIGNAL ;
    - p1_read ( u_bank_p1.u_macro rd_out[0] ) ( u_bank_p1.read_data_q\[0\] D ) + USE SIGNAL ;
    - p1_array ( u_bank_p1.read_data_q\[0\] QN ) ( u_lane.p1_q\[0\] D ) + USE SIGNAL ;
    - p1_addr ( u_shuffle.bank_p1_addr_q\[0\] QN ) ( u_bank_p1.u_macro addr_in[0] ) + USE SIGNAL ;
    - p1_we ( u_shuffle.bank_p1_we_q QN ) ( u_bank_p1.u_macro we_in ) ( u_bank_p1.u_macro ce_in ) + USE SIGNAL ;
    - p1_wdata ( u_shuffle.bank_p1_wdata_q\[0\] QN ) ( u_bank_p1.u_macro wd_in[0] ) + USE SIGNAL ;
    - f0_read ( u_bank_f0.u_macro rd_out[0] ) ( u_bank_f0.read_data_q\[0\] D ) + USE SIGNAL ;
    - f0_array ( u_bank_f0.read_data_q\[0\] QN ) ( u_lane.f0_q\[0\] D ) + USE SIGNAL ;
    - f0_addr ( u_shuffle.bank_f0_addr_q\[0\] QN ) ( u_bank_f0.u_macro addr_in[0] ) + USE SIGNAL ;
    - f0_we ( u_shuffle.bank_f0_we_q QN ) ( u_bank_f0.u_macro we_in ) ( u_bank_f0.u_macro ce_in ) + USE SIGNAL ;
    - f0_wdata ( u_shuffle.bank_f0_wdata_q\[0\] QN ) ( u_bank_f0.u_macro wd_in[0] ) + USE SIGNAL ;
    - f1_read ( u_bank_f1.u_macro rd_out[0] ) ( u_bank_f1.read_data_q\[0\] D ) + USE SIGNAL ;
    - f1_array ( u_bank_f1.read_data_q\[0\] QN ) ( u_lane.f1_q\[0\] D ) + USE SIGNAL ;
    - f1_addr ( u_shuffle.bank_f1_addr_q\[0\] QN ) ( u_bank_f1.u_macro addr_in[0] ) + USE SIGNAL ;
    - f1_we ( u_shuffle.bank_f1_we_q QN ) ( u_bank_f1.u_macro we_in ) ( u_bank_f1.u_macro ce_in ) + USE SIGNAL ;
END NETS
END DESIGN
