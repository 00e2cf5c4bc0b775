VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_stitcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 9 ;
    - u_ram fakeram_256x64 + PLACED ( 1080 1080 ) N ;
    - clock_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - clock_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 30000 10270 ) FS ;
    - clock_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 30000 10540 ) N ;
    - clock_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 30000 10810 ) FS ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20270 ) FS ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20540 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20810 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 12 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer0 A ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK ;
    - macro_clock1 ( clock_buffer0 Y ) ( clock_buffer1 A ) + USE CLOCK ;
    - macro_clock2 ( clock_buffer1 Y ) ( clock_buffer2 A ) + USE CLOCK ;
    - macro_clock3 ( clock_buffer2 Y ) ( clock_buffer3 A ) + USE CLOCK ;
    - macro_clock4 ( clock_buffer3 Y ) ( u_ram clk ) + USE CLOCK ;
    - toggle0 ( flop0 QN ) ( flop0 D ) ;
    - toggle1 ( flop1 QN ) ( flop1 D ) ;
    - toggle2 ( flop2 QN ) ( flop2 D ) ;
    - toggle3 ( flop3 QN ) ( flop3 D ) ;
END NETS
END DESIGN
