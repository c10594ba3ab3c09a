# ====================================================================
# floorplan.def
# Floorplan with its rows filled to 59%
# ====================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shire_tf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - held_0 SDFHx1_ASAP7_75t_L ;
    - held_1 SDFHx1_ASAP7_75t_L ;
    - held_2 SDFHx1_ASAP7_75t_L ;
    - held_3 SDFHx1_ASAP7_75t_L ;
    - held_4 SDFHx1_ASAP7_75t_L ;
    - held_5 SDFHx1_ASAP7_75t_L ;
    - held_6 SDFHx1_ASAP7_75t_L ;
    - held_7 SDFHx1_ASAP7_75t_L ;
    - held_8 SDFHx1_ASAP7_75t_L ;
    - held_9 SDFHx1_ASAP7_75t_L ;
    - held_10 SDFHx1_ASAP7_75t_L ;
    - held_11 SDFHx1_ASAP7_75t_L ;
    - held_12 SDFHx1_ASAP7_75t_L ;
    - held_13 SDFHx1_ASAP7_75t_L ;
    - held_14 SDFHx1_ASAP7_75t_L ;
    - held_15 SDFHx1_ASAP7_75t_L ;
    - held_16 SDFHx1_ASAP7_75t_L ;
    - held_17 SDFHx1_ASAP7_75t_L ;
    - held_18 SDFHx1_ASAP7_75t_L ;
    - held_19 SDFHx1_ASAP7_75t_L ;
    - held_20 SDFHx1_ASAP7_75t_L ;
    - held_21 SDFHx1_ASAP7_75t_L ;
    - held_22 SDFHx1_ASAP7_75t_L ;
    - held_23 SDFHx1_ASAP7_75t_L ;
    - held_24 SDFHx1_ASAP7_75t_L ;
    - held_25 SDFHx1_ASAP7_75t_L ;
    - held_26 SDFHx1_ASAP7_75t_L ;
    - held_27 SDFHx1_ASAP7_75t_L ;
    - held_28 SDFHx1_ASAP7_75t_L ;
    - held_29 SDFHx1_ASAP7_75t_L ;
    - held_30 SDFHx1_ASAP7_75t_L ;
    - held_31 SDFHx1_ASAP7_75t_L ;
    - held_32 SDFHx1_ASAP7_75t_L ;
    - held_33 SDFHx1_ASAP7_75t_L ;
    - held_34 SDFHx1_ASAP7_75t_L ;
    - held_35 SDFHx1_ASAP7_75t_L ;
    - held_36 SDFHx1_ASAP7_75t_L ;
    - held_37 SDFHx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
