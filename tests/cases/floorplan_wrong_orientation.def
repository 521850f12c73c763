# ----------------------------------------------------------------------------
# floorplan_wrong_orientation.def : top placement with the NE SU unmirrored
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 227200 299000 ) ;
COMPONENTS 5 ;
    - u_su0 fst_su + FIXED ( 10032 154920 ) N ;
    - u_su1 fst_su + FIXED ( 97020 154920 ) N ;
    - u_su2 fst_su + FIXED ( 10032 8000 ) FS ;
    - u_su3 fst_su + FIXED ( 97020 8000 ) S ;
    - u_stu fst_stu + FIXED ( 176006 55 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
