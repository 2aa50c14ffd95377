set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_south {
  {m_axi_arid m_axi_arvalid}
  {m_axi_rdata}
}
set pins_west {
  {pclk presetn}
}
set pins_north {
  {clk rst_n}
}
