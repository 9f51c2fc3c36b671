VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3500160 1183140 ) ;
ROW core_row_0 CoreSite 10080 11340 N DO 7250 BY 1 STEP 480 0 ;
ROW core_row_306 CoreSite 10080 1168020 FS DO 7250 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_spectra_a0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 111200 11340 ) N ;
- u_spectra_a1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 500003 11340 ) FS ;
- u_spectra_a0.read_data_reg sg13g2_sdfrbpq_1 + PLACED ( 1000320 400680 ) N ;
END COMPONENTS
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 591570 ) N ;
- elem_valid + NET elem_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1750080 1183140 ) S ;
- beam_valid + NET beam_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1750080 1183140 ) S ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( u_spectra_a0.read_data_reg CLK ) ;
- elem_valid ( PIN elem_valid ) ( u_spectra_a0.read_data_reg D ) ;
- beam_valid ( PIN beam_valid ) ( u_spectra_a0.read_data_reg Q ) ;
END NETS
END DESIGN
