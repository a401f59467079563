# FLOORPLAN
set slice_count       8
set slice_gap         3.456     ;# between slices and at both ends, for the ring and power
set wide_gap          12.0      ;# as wide as the channels may be
set ring_gap          2         ;# the slice followed by a wide gap for the ring node's seed words
set seed_gap          3         ;# the slice followed by a wide gap for the core seed copy and the hash
set wide_gaps         [list $ring_gap $seed_gap]
set channel_height    12.0      ;# north and south channels, the most the plan allows
set macro_halo        0.54
set west_cap_density  25        ;# percent, north channel west of the dispatch
set west_cap_margin   40.0      ;# um left free west of the dispatch span
set tap_distance      25.0
set tap_cell          TAPCELL_ASAP7_75t_L

# PINS
set pin_places_file $flow_dir/kokum_pib/pin_places.tcl   ;# generated from release 1.0's final DEF
set north_pins {rec_* cap_* clk rst_n}
set north_span 120.0
set key_bits   64
set dispatch_width 96.0         ;# the record pins and the registers under them
set stage_rows 6                ;# rows of the north channel for each register stage
set south_pins {post_*}
set south_span 240.0
set west_pins  {ring_clk ring_rst_n ring_i_* scan_en test_mode}
set east_pins  {ring_o_*}

# Chains of slices 0 to 3 (bits 0 to 15) enter and leave on the west edge,
# those of slices 4 to 7 (bits 16 to 31) on the east edge, so that no chain
# crosses the strip. The top's own chains run west to east.
for {set bit 0} {$bit < 38} {incr bit} {
  if {$bit < 16} {
    lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  } elseif {$bit < 32} {
    lappend east_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  } else {
    lappend west_pins "scan_in\[$bit\]"
    lappend east_pins "scan_out\[$bit\]"
  }
}

# POWER MESH
set strap_pitch       5.4       ;# M5 and M6, as in the slice
set m8_width          2.0       ;# the widest strap the deck allows on M8 and M9
set m8_pitch          10.8      ;# a strap of either net between each pair of M6 straps
set m9_width          1.6
set m9_pitch          5.4

# SCAN
# Bits 4s+c belong to the slices, whose chains are already stitched; the top
# stitches its own flops into bits 32 to 37.
set scan_enable_port scan_en
set scan_output_port scan_out
set scan_chains {
  {clk      scan_in[32] scan_out[32]}
  {clk      scan_in[33] scan_out[33]}
  {clk      scan_in[34] scan_out[34]}
  {clk      scan_in[35] scan_out[35]}
  {clk      scan_in[36] scan_out[36]}
  {ring_clk scan_in[37] scan_out[37]}
}
set scan_never_last {*stage1*}
set scan_chain_limit 2000
# The top's chains cross the strip, so the clock tree stage sweeps their
# leaf clock groups west to east instead of cutting the tree walk.
set scan_sweep_window 60        ;# um
set scan_sweep_slack  40        ;# flops a chain may hold over the lightest one

# PLACEMENT
set place_density     0.70      ;# the seed gap's tied logic fills 0.60 of its rows, and less room spills it north
set place_options   {}
set setup_margin      20        ;# ps kept at placement for the capacitance that the kit update adds
set repair_rounds     2         ;# a second round on legal places mends the long channel wires
set routing_layers    M2-M7
set clock_layers      M4-M7

# SPARE CELLS
set spare_share       0.01      ;# of the logic cells, for functional and metal-only ECOs
set spare_cells {
  INVx2_ASAP7_75t_R   BUFx2_ASAP7_75t_R   NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
}
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_cluster     4         ;# spares to a tie, which sets the grid pitch

# GLOBAL ROUTE
# M2 keeps the most for pin access; the channel's long runs on M4 to M7 need
# less held back.
set route_adjustments {M2 0.30 M3 0.25 M4-M7 0.15}

# CLOCK TREE
set port_buffer       BUFx4f_ASAP7_75t_L
set clock_wire_layer  M5        ;# the platform's clock wire estimate is about 2.7 times M5's resistance
set cts_max_skew      25        ;# ps, half the 50 ps (5% of the period) that sign-off allows at port registers
set cts_max_slew      45        ;# ps, under the 60 ps limit at the typical corner
set cts_buffers       {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_options       {}
set sram_masters      fakeram*
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin       5         ;# ps, as in the slice, for the kit update's ECO to start from
set hold_buffer_percent 30
set hold_takes_setup  1         ;# the record ports need hold cells that setup cannot spare
# Delay cells for hold repair. At FF an HB4xp67 gives 2.6 times the delay of
# a BUFx2 in 1.4 times its width. The platform bars every xp drive, these
# among them, so they are freed for hold repair alone.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block_offset_clocks {clk}   ;# the slices' pin of each clock has its name
set block_offset_buffer BUFx4f_ASAP7_75t_L
set block_offset_limit  4
set block_offset_setup_keep 10  ;# ps

# ROUTE
# The plan keeps 20 ps of setup at SS inside each level before the ECO
# (review W5). The repair on extracted parasitics aims 25 ps: the open
# extractor that sign-off runs read the top's worst paths up to 7 ps later
# than the layout tool's own extraction (run record "Hold on sign-off's
# extraction").
set route_setup_margin 25
# Hold is repaired once more on the open extractor's parasitics, which read
# one capture clock of the merge 15 ps later than the layout tool's own
# extraction (flow/extract_rcx.tcl, flow/hold_fix.tcl).
set rcx_hold_margin   3         ;# ps, for the wires that the repair reroutes
set antenna_margin    10
set route_options     {}
set route_overflow_limit 300    ;# detailed routing cleared 247 and 62 at the top, see the run record

# FINISH
# A gap takes fillers of the threshold around it, so every threshold in use
# needs its own.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
