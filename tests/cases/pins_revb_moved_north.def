VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snoop_filter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272320 372240 ) ;
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 120848 128 ) N ;
    - snp_in0_ready + NET snp_in0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -128 -16 ) ( 128 16 )
        + FIXED ( 128 160080 ) N ;
    - snp_in0_valid + NET snp_in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 166620 ) N ;
    - upd0_valid + NET upd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 26000 372112 ) N ;
    - upd3_credit + NET upd3_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 232464 372112 ) N ;
    - upd4_valid + NET upd4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 26000 128 ) N ;
    - upd6_data[0] + NET upd6_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -128 -16 ) ( 128 16 )
        + FIXED ( 272192 183504 ) N ;
    - upd6_valid + NET upd6_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 272224 184188 ) N ;
    - upd7_credit + NET upd7_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -128 -16 ) ( 128 16 )
        + FIXED ( 272192 188752 ) N ;
END PINS
END DESIGN
