# Six logic cells, one of them a multi-bit flop that no Liberty file of the Vt check holds, with a tap, a filler and a bank
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 9 ;
    - u_bank_l0.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 70200 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 60000 70200 ) N ;
    - data_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 70200 ) N ;
    - data_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 70200 ) N ;
    - data_q_pair DFFHQNV2Xx1_ASAP7_75t_L + PLACED ( 25000 70200 ) N ;
    - data_inv INVx2_ASAP7_75t_L + PLACED ( 35000 70200 ) N ;
    - data_buf BUFx2_ASAP7_75t_R + PLACED ( 40000 70200 ) N ;
    - clock_buf BUFx4_ASAP7_75t_SL + PLACED ( 45000 70200 ) N ;
END COMPONENTS
END DESIGN
