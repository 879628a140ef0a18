VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 464000 232000 ) ;
COMPONENTS 5 ;
    - u_phy rx_phy + FIXED ( 0 0 ) N ;
    - u_decoder_a0 line_decoder + FIXED ( 110000 132000 ) N ;
    - u_decoder_a1 line_decoder + FIXED ( 274000 132000 ) N ;
    - u_decoder_b0 line_decoder + FIXED ( 110000 0 ) FS ;
    - u_decoder_b1 line_decoder + FIXED ( 274000 0 ) FS ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 70000 40000 ) ( 105000 55000 ) ;
    - PLACEMENT RECT ( 90000 0 ) ( 105000 55000 ) ;
END BLOCKAGES
END DESIGN
