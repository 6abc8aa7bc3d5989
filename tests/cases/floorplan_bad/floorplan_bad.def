# Hand-made: the planned SRAM rows with bank 1 finger 1 (g_deskew[5]) left in R0 and adc_sample[0] on the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noia_rake ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2240000 1610000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4825 BY 1 STEP 460 0 ;
ROW ROW_583 unithd 10120 1596640 FS DO 4825 BY 1 STEP 460 0 ;

COMPONENTS 8 ;
    - g_deskew\[0\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20310 1183350 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[1\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763670 1183350 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[2\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1507030 1183350 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[3\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803230 578150 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[4\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20310 11030 ) FS + HALO 5000 5000 5000 5000 ;
    - g_deskew\[5\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763670 11030 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[6\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1507030 11030 ) FS + HALO 5000 5000 5000 5000 ;
    - g_deskew\[7\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546590 578150 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS

PINS 6 ;
    - adc_sample[0] + NET adc_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2239600 718420 ) N ;
    - adc_sample[1] + NET adc_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 721140 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1486950 242 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1516390 1609757 ) N ;
    - srch_valid + NET srch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2239600 1103300 ) N ;
    - sym_ready + NET sym_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2239600 1042100 ) N ;
END PINS

NETS 0 ;
END NETS

END DESIGN
