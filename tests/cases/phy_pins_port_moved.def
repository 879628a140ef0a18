# a serial input moved 2 um east of its phy pin
VERSION 5.8 ;
DESIGN arb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 469584 272160 ) ;
COMPONENTS 1 ;
    - u_phy rx_phy + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 10 ;
    - phy_refclk_n + NET phy_refclk_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 74988 0 ) N ;
    - phy_refclk_p + NET phy_refclk_p + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 73980 0 ) N ;
    - phy_rx_n[0] + NET phy_rx_n[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7020 0 ) N ;
    - phy_rx_n[1] + NET phy_rx_n[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 23004 0 ) N ;
    - phy_rx_n[2] + NET phy_rx_n[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40988 0 ) N ;
    - phy_rx_n[3] + NET phy_rx_n[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 55020 0 ) N ;
    - phy_rx_p[0] + NET phy_rx_p[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6012 0 ) N ;
    - phy_rx_p[1] + NET phy_rx_p[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 21996 0 ) N ;
    - phy_rx_p[2] + NET phy_rx_p[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 37980 0 ) N ;
    - phy_rx_p[3] + NET phy_rx_p[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 54012 0 ) N ;
END PINS
NETS 10 ;
    - phy_refclk_n ( PIN phy_refclk_n ) ( u_phy refclk_n ) + USE SIGNAL ;
    - phy_refclk_p ( PIN phy_refclk_p ) ( u_phy refclk_p ) + USE SIGNAL ;
    - phy_rx_n[0] ( PIN phy_rx_n[0] ) ( u_phy rx_n[0] ) + USE SIGNAL ;
    - phy_rx_n[1] ( PIN phy_rx_n[1] ) ( u_phy rx_n[1] ) + USE SIGNAL ;
    - phy_rx_n[2] ( PIN phy_rx_n[2] ) ( u_phy rx_n[2] ) + USE SIGNAL ;
    - phy_rx_n[3] ( PIN phy_rx_n[3] ) ( u_phy rx_n[3] ) + USE SIGNAL ;
    - phy_rx_p[0] ( PIN phy_rx_p[0] ) ( u_phy rx_p[0] ) + USE SIGNAL ;
    - phy_rx_p[1] ( PIN phy_rx_p[1] ) ( u_phy rx_p[1] ) + USE SIGNAL ;
    - phy_rx_p[2] ( PIN phy_rx_p[2] ) ( u_phy rx_p[2] ) + USE SIGNAL ;
    - phy_rx_p[3] ( PIN phy_rx_p[3] ) ( u_phy rx_p[3] ) + USE SIGNAL ;
END NETS
END DESIGN
