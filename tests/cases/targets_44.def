# Hand-written placement at 44% utilization and no SLVT, for the shrink's target of 48%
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
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - buffer_0 BUFx24_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - buffer_1 BUFx24_ASAP7_75t_R + PLACED ( 2808 1080 ) FS ;
    - buffer_2 BUFx24_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - inverter_0 CKINVDCx14_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - inverter_1 CKINVDCx14_ASAP7_75t_R + PLACED ( 4212 1350 ) N ;
    - inverter_2 CKINVDCx14_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 1890 ) N ;
END COMPONENTS
END DESIGN
