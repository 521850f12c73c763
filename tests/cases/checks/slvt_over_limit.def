# ----------------------------------------------------------------------------
# slvt_over_limit.def : placement with 3 SLVT cells of 8
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_su ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 10 ;
    - u_tap0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - u_and0 AND2x2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_or0 OR2x2_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - u_inv0 INVx2_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 3780 270 ) FS ;
    - u_buf1 BUFx4_ASAP7_75t_SL + PLACED ( 4860 0 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 4860 270 ) FS ;
END COMPONENTS
END DESIGN
