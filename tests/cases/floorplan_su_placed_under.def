# ----------------------------------------------------------------------------
# floorplan_su_placed_under.def : placed SU layout 3.5 points under target
# ----------------------------------------------------------------------------
# 21 flops of 1.08 x 0.27 um on a 4.32 x 2.7 um outline: 6.124 um2 over
# 11.664 um2, or 52.5%, against the SU's target of 56%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_su ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
COMPONENTS 21 ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 810 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 810 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - flop_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
