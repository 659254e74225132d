# Hand-written placement that scripts/check_targets.py must reject: 4% utilization, 75% SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rosebud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) FS ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1404 1350 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1404 1620 ) FS ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 1404 1890 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2106 1890 ) N ;
END COMPONENTS
END DESIGN
