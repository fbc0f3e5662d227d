VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3144560 2105280 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6792 BY 1 STEP 460 0 ;
ROW ROW_765 unithd 1455900 2091680 FS DO 506 BY 1 STEP 460 0 ;

COMPONENTS 10 ;
    - u_fft.u_store_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 812460 ) S ;
    - u_fft.u_store_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 833980 812460 ) S ;
    - u_fft.u_store_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1627480 812460 ) N ;
    - u_fft.u_store_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2421440 812460 ) FS ;
    - u_fft.u_twiddle_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1332620 1349000 ) N ;
    - u_input_ring.u_ring_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 191460 ) S ;
    - u_input_ring.u_ring_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 833980 191460 ) S ;
    - u_input_ring.u_ring_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1627480 191460 ) FS ;
    - u_input_ring.u_ring_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2421440 191460 ) FS ;
    - u_pids.u_viterbi.u_survivor_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1852220 1349000 ) N ;
END COMPONENTS

PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1572510 245 ) N ;
    - host_in_valid + NET host_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1234410 242 ) N ;
    - tuner_i + NET tuner_i + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 900000 245 ) N ;
END PINS

END DESIGN
