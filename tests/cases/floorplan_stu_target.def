# ----------------------------------------------------------------------------
# floorplan_stu_target.def : STU placement at 52% utilization
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_stu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
COMPONENTS 23 ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1890 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 2160 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 2430 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 2430 0 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
