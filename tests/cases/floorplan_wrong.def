VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb4_decode ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_dn_context.g_bank\[0\].u_bank.u_state_ram.u_macro fakeram_256x128 + FIXED ( 40000 100000 ) N ;
    - u_up_tagger.u_ram_lo.u_macro fakeram7_256x34 + FIXED ( 150000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 199988 100000 ) N ;
    - out_dn_valid + NET out_dn_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 150000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100000 199988 ) N ;
END PINS
NETS 3 ;
    - rx_clk ( PIN rx_clk ) ;
    - out_dn_valid ( PIN out_dn_valid ) ;
    - core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
