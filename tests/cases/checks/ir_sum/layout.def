# ----------------------------------------------------------------------------
# layout.def : layout that the IR sum cases name as their input
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN ir_sum_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
END DESIGN
