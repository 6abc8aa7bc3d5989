# Hand-made from the six-SRAM floorplan of a placed run, with bank 1 finger 1 (g_deskew[4]) left in R0 and adc_sample[0] on the east edge,
# and two soft blockages at no gap mouth: one in the open core, one centred on g_deskew[0]'s south-west corner but 200 um wide.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noia_rake ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2073680 1493280 ) ;
ROW ROW_0 unithd 10120 13600 N DO 4464 BY 1 STEP 460 0 ;
ROW ROW_539 unithd 10120 1479680 FS DO 4464 BY 1 STEP 460 0 ;

COMPONENTS 6 ;
    - g_deskew\[0\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 637100 1053960 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[1\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1380460 1053960 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[2\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 637100 550260 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[3\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 637100 25860 ) FS + HALO 5000 5000 5000 5000 ;
    - g_deskew\[4\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1380460 25860 ) N + HALO 5000 5000 5000 5000 ;
    - g_deskew\[5\].u_deskew_ram.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1380460 550260 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS

PINS 8 ;
    - adc_sample[0] + NET adc_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2073280 232900 ) N ;
    - adc_sample[1] + NET adc_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 239700 ) N ;
    - ahb_hrdata[31] + NET ahb_hrdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 542110 1493037 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 224710 242 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 347070 1493037 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 271630 242 ) N ;
    - srch_valid + NET srch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2073280 498100 ) N ;
    - sym_ready + NET sym_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2073280 453220 ) N ;
END PINS

BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 100000 100000 ) ( 220000 220000 ) ;
    - PLACEMENT + SOFT RECT ( 537100 953960 ) ( 737100 1153960 ) ;
END BLOCKAGES

NETS 0 ;
END NETS

END DESIGN
