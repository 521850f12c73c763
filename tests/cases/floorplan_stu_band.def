# ----------------------------------------------------------------------------
# floorplan_stu_band.def : STU placement at 54% utilization on the base outline
# ----------------------------------------------------------------------------
# The base STU's outline, 751 sites by 1107 rows (40.554 x 298.89 um), with
# its 16 macros where the base has them. Seven more macros in a middle column
# and 121 clock gates in the mid-height gap stand in for the standard cells,
# so that the file stays small: 6,545 um2 over 12,121 um2, or 54.0%, two
# points under the east target of 56%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_stu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40554 298890 ) ;
COMPONENTS 144 ;
    - lane1_bank0_low fakeregfile_128x64 + FIXED ( 0 0 ) FN ;
    - lane1_bank0_high fakeregfile_128x64 + FIXED ( 32194 0 ) N ;
    - lane1_bank1_low fakeregfile_128x64 + FIXED ( 0 33600 ) FN ;
    - lane1_bank1_high fakeregfile_128x64 + FIXED ( 32194 33600 ) N ;
    - lane1_bank2_low fakeregfile_128x64 + FIXED ( 0 67200 ) FN ;
    - lane1_bank2_high fakeregfile_128x64 + FIXED ( 32194 67200 ) N ;
    - lane1_bank3_low fakeregfile_128x64 + FIXED ( 0 100800 ) FN ;
    - lane1_bank3_high fakeregfile_128x64 + FIXED ( 32194 100800 ) N ;
    - lane0_bank0_low fakeregfile_128x64 + FIXED ( 0 164448 ) FN ;
    - lane0_bank0_high fakeregfile_128x64 + FIXED ( 32194 164448 ) N ;
    - lane0_bank1_low fakeregfile_128x64 + FIXED ( 0 198048 ) FN ;
    - lane0_bank1_high fakeregfile_128x64 + FIXED ( 32194 198048 ) N ;
    - lane0_bank2_low fakeregfile_128x64 + FIXED ( 0 231648 ) FN ;
    - lane0_bank2_high fakeregfile_128x64 + FIXED ( 32194 231648 ) N ;
    - lane0_bank3_low fakeregfile_128x64 + FIXED ( 0 265248 ) FN ;
    - lane0_bank3_high fakeregfile_128x64 + FIXED ( 32194 265248 ) N ;
    - area_0 fakeregfile_128x64 + FIXED ( 8424 0 ) N ;
    - area_1 fakeregfile_128x64 + FIXED ( 8424 33600 ) N ;
    - area_2 fakeregfile_128x64 + FIXED ( 8424 67200 ) N ;
    - area_3 fakeregfile_128x64 + FIXED ( 8424 100800 ) N ;
    - area_4 fakeregfile_128x64 + FIXED ( 8424 164448 ) N ;
    - area_5 fakeregfile_128x64 + FIXED ( 8424 198048 ) N ;
    - area_6 fakeregfile_128x64 + FIXED ( 8424 231648 ) N ;
    - gate_0 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 134460 ) N ;
    - gate_1 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 134460 ) N ;
    - gate_2 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 134460 ) N ;
    - gate_3 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 134460 ) N ;
    - gate_4 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 134460 ) N ;
    - gate_5 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 134460 ) N ;
    - gate_6 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 134460 ) N ;
    - gate_7 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 134460 ) N ;
    - gate_8 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 134460 ) N ;
    - gate_9 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 134730 ) N ;
    - gate_10 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 134730 ) N ;
    - gate_11 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 134730 ) N ;
    - gate_12 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 134730 ) N ;
    - gate_13 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 134730 ) N ;
    - gate_14 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 134730 ) N ;
    - gate_15 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 134730 ) N ;
    - gate_16 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 134730 ) N ;
    - gate_17 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 134730 ) N ;
    - gate_18 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 135000 ) N ;
    - gate_19 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 135000 ) N ;
    - gate_20 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 135000 ) N ;
    - gate_21 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 135000 ) N ;
    - gate_22 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 135000 ) N ;
    - gate_23 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 135000 ) N ;
    - gate_24 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 135000 ) N ;
    - gate_25 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 135000 ) N ;
    - gate_26 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 135000 ) N ;
    - gate_27 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 135270 ) N ;
    - gate_28 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 135270 ) N ;
    - gate_29 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 135270 ) N ;
    - gate_30 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 135270 ) N ;
    - gate_31 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 135270 ) N ;
    - gate_32 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 135270 ) N ;
    - gate_33 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 135270 ) N ;
    - gate_34 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 135270 ) N ;
    - gate_35 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 135270 ) N ;
    - gate_36 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 135540 ) N ;
    - gate_37 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 135540 ) N ;
    - gate_38 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 135540 ) N ;
    - gate_39 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 135540 ) N ;
    - gate_40 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 135540 ) N ;
    - gate_41 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 135540 ) N ;
    - gate_42 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 135540 ) N ;
    - gate_43 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 135540 ) N ;
    - gate_44 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 135540 ) N ;
    - gate_45 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 135810 ) N ;
    - gate_46 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 135810 ) N ;
    - gate_47 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 135810 ) N ;
    - gate_48 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 135810 ) N ;
    - gate_49 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 135810 ) N ;
    - gate_50 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 135810 ) N ;
    - gate_51 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 135810 ) N ;
    - gate_52 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 135810 ) N ;
    - gate_53 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 135810 ) N ;
    - gate_54 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 136080 ) N ;
    - gate_55 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 136080 ) N ;
    - gate_56 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 136080 ) N ;
    - gate_57 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 136080 ) N ;
    - gate_58 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 136080 ) N ;
    - gate_59 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 136080 ) N ;
    - gate_60 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 136080 ) N ;
    - gate_61 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 136080 ) N ;
    - gate_62 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 136080 ) N ;
    - gate_63 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 136350 ) N ;
    - gate_64 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 136350 ) N ;
    - gate_65 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 136350 ) N ;
    - gate_66 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 136350 ) N ;
    - gate_67 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 136350 ) N ;
    - gate_68 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 136350 ) N ;
    - gate_69 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 136350 ) N ;
    - gate_70 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 136350 ) N ;
    - gate_71 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 136350 ) N ;
    - gate_72 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 136620 ) N ;
    - gate_73 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 136620 ) N ;
    - gate_74 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 136620 ) N ;
    - gate_75 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 136620 ) N ;
    - gate_76 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 136620 ) N ;
    - gate_77 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 136620 ) N ;
    - gate_78 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 136620 ) N ;
    - gate_79 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 136620 ) N ;
    - gate_80 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 136620 ) N ;
    - gate_81 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 136890 ) N ;
    - gate_82 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 136890 ) N ;
    - gate_83 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 136890 ) N ;
    - gate_84 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 136890 ) N ;
    - gate_85 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 136890 ) N ;
    - gate_86 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 136890 ) N ;
    - gate_87 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 136890 ) N ;
    - gate_88 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 136890 ) N ;
    - gate_89 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 136890 ) N ;
    - gate_90 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 137160 ) N ;
    - gate_91 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 137160 ) N ;
    - gate_92 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 137160 ) N ;
    - gate_93 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 137160 ) N ;
    - gate_94 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 137160 ) N ;
    - gate_95 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 137160 ) N ;
    - gate_96 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 137160 ) N ;
    - gate_97 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 137160 ) N ;
    - gate_98 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 137160 ) N ;
    - gate_99 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 137430 ) N ;
    - gate_100 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 137430 ) N ;
    - gate_101 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 137430 ) N ;
    - gate_102 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 137430 ) N ;
    - gate_103 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 137430 ) N ;
    - gate_104 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 137430 ) N ;
    - gate_105 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 137430 ) N ;
    - gate_106 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 137430 ) N ;
    - gate_107 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 137430 ) N ;
    - gate_108 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 137700 ) N ;
    - gate_109 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 137700 ) N ;
    - gate_110 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 137700 ) N ;
    - gate_111 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 137700 ) N ;
    - gate_112 ICGx8DC_ASAP7_75t_L + PLACED ( 18792 137700 ) N ;
    - gate_113 ICGx8DC_ASAP7_75t_L + PLACED ( 21384 137700 ) N ;
    - gate_114 ICGx8DC_ASAP7_75t_L + PLACED ( 23976 137700 ) N ;
    - gate_115 ICGx8DC_ASAP7_75t_L + PLACED ( 26568 137700 ) N ;
    - gate_116 ICGx8DC_ASAP7_75t_L + PLACED ( 29160 137700 ) N ;
    - gate_117 ICGx8DC_ASAP7_75t_L + PLACED ( 8424 137970 ) N ;
    - gate_118 ICGx8DC_ASAP7_75t_L + PLACED ( 11016 137970 ) N ;
    - gate_119 ICGx8DC_ASAP7_75t_L + PLACED ( 13608 137970 ) N ;
    - gate_120 ICGx8DC_ASAP7_75t_L + PLACED ( 16200 137970 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
