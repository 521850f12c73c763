# ----------------------------------------------------------------------------
# revision_moved_west_pin.def : east top with req_valid one track north
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 206626 299000 ) ;
COMPONENTS 5 ;
    - u_stu fst_stu + FIXED ( 167366 48 ) N ;
    - u_su0 fst_su + FIXED ( 10032 155490 ) N ;
    - u_su1 fst_su + FIXED ( 92700 155490 ) FN ;
    - u_su2 fst_su + FIXED ( 10032 7430 ) FS ;
    - u_su3 fst_su + FIXED ( 92700 7430 ) S ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87708 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 79740 42 ) N ;
    - qm_report[0] + NET qm_report[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 206584 137052 ) N ;
    - qm_report[1] + NET qm_report[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 206584 138732 ) N ;
    - req_su_op[0] + NET req_su_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 141036 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 166476 ) N ;
    - res_action[0] + NET res_action[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85980 298958 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89436 298958 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
