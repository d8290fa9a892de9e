# pimc_top settings by stage

# Floorplan
set aspect 1.5
set margin_north 20.0
set margin_south 20.0
set margin_west 30.0
set channel 30.0
set keepout_size 450.0
set core_margin_x 4.80
set core_margin_y 3.78
set branch_order {u_branch0 u_branch1 u_branch2 u_branch3}

# Pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Placement
set place_density 0.60

# Routing
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# Power grid
set supply_layer TopMetal2

# Scan chains, by clock, each chain named by the index of its scan ports
set scan_chains {
  core_clk {24 25 26}
  cfg_clk {27}
}
set max_chain_length 1024
