# the phy views and the decoder's abstract, one corner
proc read_top_views {corner} {
  set corner [string tolower $corner]
  read_lef $::env(PHY_VIEWS)/rx_phy.lef
  read_lef $::env(DECODER_VIEWS)/line_decoder.lef
  read_liberty $::env(PHY_VIEWS)/rx_phy_$corner.lib
  read_liberty $::env(DECODER_VIEWS)/line_decoder_$corner.lib
}

proc read_top_views_corners {corners} {
  read_lef $::env(PHY_VIEWS)/rx_phy.lef
  read_lef $::env(DECODER_VIEWS)/line_decoder.lef
  foreach corner [lmap corner $corners {string tolower $corner}] {
    read_liberty -corner $corner $::env(PHY_VIEWS)/rx_phy_$corner.lib
    read_liberty -corner $corner $::env(DECODER_VIEWS)/line_decoder_$corner.lib
  }
}
