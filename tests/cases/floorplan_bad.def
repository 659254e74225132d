# Hand-written floorplan that scripts/check_floorplan.py must reject (make check-floorplan-bad)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rosebud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 144000 ) ;
COMPONENTS 4 ;
    - replay_a fakeregfile_64x64 + FIXED ( 2160 2160 ) N ;
    - replay_b fakeregfile_64x64 + FIXED ( 14000 2160 ) N ;
    - payload_a fakeregfile_32x46 + FIXED ( 200000 60000 ) FN ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 70000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20000 ) N ;
    - disp_uop[0] + NET disp_uop[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 205000 143958 ) S ;
    - iss_uop[0] + NET iss_uop[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 143958 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 100000 72000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 150000 60000 ) ( 160000 70000 ) ;
END BLOCKAGES
NETS 1 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
END NETS
END DESIGN
