VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_share ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 8640 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - inv_0 INVx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - inv_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
