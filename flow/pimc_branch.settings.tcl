# pimc_branch settings by stage

# Floorplan
set utilization 0.52
set core_margin_x 4.80
set core_margin_y 3.78
set sram_order {u_tx_sram u_coef_sram u_capture_sram}
set sram_gap 9.60
set sram_halo 7.56

# Top outline that shapes the strip: 3:2, four strips north to south with
# their channels and margins, beside the west margin and the east column
set top_aspect 1.5
set top_margin_north 20.0
set top_margin_south 20.0
set top_margin_west 30.0
set top_channel 30.0
set top_column_width 600.0

# Pins
set west_pins {txref_*}
set lane_pins {lane_*}
set pin_layer Metal3

# Placement
set place_density 0.62

# Routing
set signal_layers Metal2-Metal5
set top_routing_layer Metal5

# Power grid
set supply_layer TopMetal1

# Scan chains, by clock, each chain named by the index of its scan ports
set scan_chains {
  core_clk {0 1 2 3 4}
  lane_clk {5}
}
set max_chain_length 1024
