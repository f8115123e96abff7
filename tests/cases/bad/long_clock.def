# One flop at the clock pin and one behind 24 buffers, half of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 20000 ) ;
COMPONENTS 26 ;
    - clock_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5000 5130 ) N ;
    - clock_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 10400 5130 ) N ;
    - clock_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 15800 5130 ) N ;
    - clock_buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 21200 5130 ) N ;
    - clock_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 26600 5130 ) N ;
    - clock_buffer_5 BUFx2_ASAP7_75t_SL + PLACED ( 32000 5130 ) N ;
    - clock_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 37400 5130 ) N ;
    - clock_buffer_7 BUFx2_ASAP7_75t_SL + PLACED ( 42800 5130 ) N ;
    - clock_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 48200 5130 ) N ;
    - clock_buffer_9 BUFx2_ASAP7_75t_SL + PLACED ( 53600 5130 ) N ;
    - clock_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 59000 5130 ) N ;
    - clock_buffer_11 BUFx2_ASAP7_75t_SL + PLACED ( 64400 5130 ) N ;
    - clock_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 69800 5130 ) N ;
    - clock_buffer_13 BUFx2_ASAP7_75t_SL + PLACED ( 75200 5130 ) N ;
    - clock_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 80600 5130 ) N ;
    - clock_buffer_15 BUFx2_ASAP7_75t_SL + PLACED ( 86000 5130 ) N ;
    - clock_buffer_16 BUFx2_ASAP7_75t_L + PLACED ( 91400 5130 ) N ;
    - clock_buffer_17 BUFx2_ASAP7_75t_SL + PLACED ( 96800 5130 ) N ;
    - clock_buffer_18 BUFx2_ASAP7_75t_L + PLACED ( 102200 5130 ) N ;
    - clock_buffer_19 BUFx2_ASAP7_75t_SL + PLACED ( 107600 5130 ) N ;
    - clock_buffer_20 BUFx2_ASAP7_75t_L + PLACED ( 113000 5130 ) N ;
    - clock_buffer_21 BUFx2_ASAP7_75t_SL + PLACED ( 118400 5130 ) N ;
    - clock_buffer_22 BUFx2_ASAP7_75t_L + PLACED ( 123800 5130 ) N ;
    - clock_buffer_23 BUFx2_ASAP7_75t_SL + PLACED ( 129200 5130 ) N ;
    - early_q SDFHx1_ASAP7_75t_L + PLACED ( 5000 10260 ) N ;
    - late_q SDFHx1_ASAP7_75t_L + PLACED ( 134600 10260 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - q_early + NET q_early + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
    - q_late + NET q_late + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 28 ;
    - clk ( PIN clk ) ( early_q CLK ) ( clock_buffer_0 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_2 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_3 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_4 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) + USE CLOCK ;
    - clock_5 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) + USE CLOCK ;
    - clock_6 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) + USE CLOCK ;
    - clock_7 ( clock_buffer_6 Y ) ( clock_buffer_7 A ) + USE CLOCK ;
    - clock_8 ( clock_buffer_7 Y ) ( clock_buffer_8 A ) + USE CLOCK ;
    - clock_9 ( clock_buffer_8 Y ) ( clock_buffer_9 A ) + USE CLOCK ;
    - clock_10 ( clock_buffer_9 Y ) ( clock_buffer_10 A ) + USE CLOCK ;
    - clock_11 ( clock_buffer_10 Y ) ( clock_buffer_11 A ) + USE CLOCK ;
    - clock_12 ( clock_buffer_11 Y ) ( clock_buffer_12 A ) + USE CLOCK ;
    - clock_13 ( clock_buffer_12 Y ) ( clock_buffer_13 A ) + USE CLOCK ;
    - clock_14 ( clock_buffer_13 Y ) ( clock_buffer_14 A ) + USE CLOCK ;
    - clock_15 ( clock_buffer_14 Y ) ( clock_buffer_15 A ) + USE CLOCK ;
    - clock_16 ( clock_buffer_15 Y ) ( clock_buffer_16 A ) + USE CLOCK ;
    - clock_17 ( clock_buffer_16 Y ) ( clock_buffer_17 A ) + USE CLOCK ;
    - clock_18 ( clock_buffer_17 Y ) ( clock_buffer_18 A ) + USE CLOCK ;
    - clock_19 ( clock_buffer_18 Y ) ( clock_buffer_19 A ) + USE CLOCK ;
    - clock_20 ( clock_buffer_19 Y ) ( clock_buffer_20 A ) + USE CLOCK ;
    - clock_21 ( clock_buffer_20 Y ) ( clock_buffer_21 A ) + USE CLOCK ;
    - clock_22 ( clock_buffer_21 Y ) ( clock_buffer_22 A ) + USE CLOCK ;
    - clock_23 ( clock_buffer_22 Y ) ( clock_buffer_23 A ) + USE CLOCK ;
    - clock_24 ( clock_buffer_23 Y ) ( late_q CLK ) + USE CLOCK ;
    - din ( PIN din ) ( early_q D ) ( early_q SI ) ( early_q SE ) ( late_q D ) ( late_q SI ) ( late_q SE ) + USE SIGNAL ;
    - q_early ( PIN q_early ) ( early_q QN ) + USE SIGNAL ;
    - q_late ( PIN q_late ) ( late_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
