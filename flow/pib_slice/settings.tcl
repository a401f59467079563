# FLOORPLAN
set core_width        121.014   ;# 2241 sites, eight slices and their gaps fill the strip
set core_rows         549       ;# 148.23 um, frozen with the top's die area
set target_utilization 0.53
set west_channel      32.0      ;# logic between the two bucket-table columns
set macro_halo        1.0
set pin_side_keepout  1.5       ;# extra room in front of the SRAM pin edges
set tap_distance      25.0
set tap_cell          TAPCELL_ASAP7_75t_L

# PINS
set pin_places_file $flow_dir/pib_slice/pin_places.tcl   ;# generated from release 1.0's final DEF
set north_pins {ins_* sl_* clk rst_n}
set south_pins {pst_*}
set west_pins  {ring_clk ring_rst_n ring_i_* scan_en test_mode scan_in*}
set east_pins  {ring_o_* scan_out*}

# SCAN
set scan_enable_port scan_en
set scan_output_port scan_out
set scan_chains {
  {clk      scan_in[0] scan_out[0]}
  {clk      scan_in[1] scan_out[1]}
  {clk      scan_in[2] scan_out[2]}
  {ring_clk scan_in[3] scan_out[3]}
}
set scan_never_last {*stage1*}

# PLACEMENT
set place_density     0.55
set place_options   {}
set setup_margin      20        ;# ps kept at placement for the capacitance that the kit update adds
set repair_rounds     1
set routing_layers    M2-M6
set clock_layers      M4-M6

# SPARE CELLS
set spare_share       0.01      ;# of the logic cells, for functional and metal-only ECOs
set spare_cells {
  INVx2_ASAP7_75t_R   BUFx2_ASAP7_75t_R   NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
}
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_cluster     4         ;# spares to a tie, which sets the grid pitch

# GLOBAL ROUTE
set route_adjustments {M2-M6 0.25}

# CLOCK TREE
set port_buffer       BUFx4f_ASAP7_75t_L
set clock_wire_layer  M5        ;# the platform's clock wire estimate is about 2.7 times M5's resistance
set cts_max_skew      25        ;# ps, half the 50 ps (5% of the period) that sign-off allows at port registers
set cts_max_slew      45        ;# ps, under the 60 ps limit at the typical corner
set cts_buffers       {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_options       {}
set sram_masters      fakeram*
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin       5         ;# ps, for hold that reads worse inside the top than alone
set hold_buffer_percent 30      ;# each SRAM input needs about 50 ps of hold, three or four buffers
set hold_cells        {}
set block_offset_clocks {}

# ROUTE
set route_setup_margin 0       ;# ps aimed at by the repair on extracted parasitics
set antenna_margin    10
set route_options     {}
set route_overflow_limit 0      ;# tracks of global route overflow that detailed routing may take on

# FINISH
# A gap takes fillers of the threshold around it, so every threshold in use
# needs its own.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
