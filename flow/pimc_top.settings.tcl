# pimc_top settings by stage

# Floorplan
# Fixed outline at 3:2, four branch strips high
set die_width 3430.56
set die_height 2286.90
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
# repair_design keeps each slew this far (%) under the kit's 2.5 ns limit.
# The top's nets run up to 2.3 mm across the branches, and with the limit
# itself write data reached a branch pin at 2.5 ns, where the branch's
# first cell took 1.25 ns in flat timing; the branch's view gives that pin
# one setup figure, at a sharp edge, whatever the slew. 70% keeps every slew
# under 0.75 ns.
set slew_margin 70
# Global placement's buffers come out before repair_design
set remove_placement_buffers 1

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
# Every scan output of the chip, the branches' chains too, is gated by
# scan_mode at its port
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_4

# Clock tree
# The trunks run up the east column from the south pins to the four branch
# pins, with strong buffers at least 150 um apart on the double-width,
# double-spacing rule at the roots. The branches' Liberty views give their
# insertion, and the top's registers are balanced to it.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
# The tree builder takes the root buffer for every buffer above the leaf
# clusters, and by default the strongest buffer for each leaf. A leaf of
# eight flip-flops within 60 um needs no more than an sg13g2_buf_4, so the
# leaves are sized at half of each buffer's capacitance limit, and no dummy
# loads are added for balance.
set clock_leaf_cap_derate 0.5
# A clock gate's registers are grouped into 300 um squares, each with a
# copy of the gate
set clock_gate_span 300
# Each gate's registers are brought within these windows (ns, late then
# early) of the ungated registers' median at slow plus the target, a late
# gate by moving it to an earlier tap within the radius (um), an early one
# by buffers. From the tree's estimate to the routed branch of 405de77 the
# gated registers moved 0.12 ns (sd 0.05) later against the ungated median,
# which the target allows for.
set clock_gate_target -0.12
set clock_gate_window {0.08 0.12}
set clock_delay_buffer sg13g2_buf_2
set clock_tap_radius 400
# Each branch's registers' mean arrival sits this far (ns) before the
# top's ungated registers' median
set block_clock_offset 0.1
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_split_buffer sg13g2_buf_8
# Clocks whose tree is balanced to another's: clock, then reference
set balanced_clocks {cfg_clk core_clk}
set clock_balance_buffer sg13g2_buf_4
set clock_cluster_diameter 60
set clock_buffer_distance 200
set clock_ndr root_only
# Each branch's core_clk pin gets a buffer of its own at the branch's edge,
# whose slew the branch's views are made for
set block_clock_pins {core_clk}
set block_clock_buffer sg13g2_buf_16
# and each branch's mem_ack drives only a buffer of its own there
set block_output_pins {mem_ack}
set block_output_buffer sg13g2_buf_8
# Setup is repaired after the tree with this margin for the routed wires:
# the top's nets cross up to 2.3 mm of the column, and its slack read 0.45 ns
# worse at global routing than after the tree, and 0.5 ns worse extracted.
set setup_margin 0.6
set hold_margin 0.05
set clock_layers Metal4-Metal5
set clock_wire_layer Metal4

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Setup repair at global routing keeps a margin for extraction, and takes
# out no buffer: it runs after repair_design, so a buffer taken out there
# hands its loads back to a driver that nothing checks again for the fanout
# limit of 8 before the ECO.
set route_setup_margin 0.15
set route_keep_buffers 1
set antenna_diode sg13g2_antennanp
# Diodes at the partitions' edges: beside each gate that a branch drives,
set edge_diode_inputs 0
set edge_diode_blocks {pimc_branch}
# and one just outside each branch input pin, on the top's side
set edge_diode_block_inputs 1
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_route_rounds 3
# Each ECO pass puts a diode beside every gate within this share (%) of the
# metal layers' cumulative limits, on nets under the fanout limit: the kit's
# deck, read strictly, also counts the gate pin's own Metal1 (up to 5.3 of
# the ratio of 200), which check_antennas leaves out.
set antenna_cumulative_margin 10
set antenna_fanout_limit 8

# Fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The kit's rules are nominal. As the sign-off reads them, the slow corner
# takes 1.12 times their capacitance and the fast one 0.88 times, with the
# same resistance.
set extraction_rules $::env(PLATFORM)/IHP_rcx_patterns.rules
set extraction_rc {slow {1.0 1.12} typical {1.0 1.0} fast {1.0 0.88}}

# ECO on the routed level
# A pass repairs setup on the placement estimate of the nets that it
# touches, and the extraction after the rerouting has read up to 0.12 ns
# worse: on release 1.1's top, with each pass timing on an extraction of
# the netlist that it repairs, the first pass reached +0.152 ns and came out
# at +0.041 ns, the last +0.153 ns and +0.037 ns. The loss is in the
# estimate of the repaired nets (one net estimated at 0.030 pF routed at
# 0.040 pF, 0.1 ns on its driver).
set eco_setup_margin 0.15
set eco_hold_margin 0.03
# Series of new rebuffer cells at least this deep are taken out
set eco_rebuffer_chain_limit 8
# The ECO's repair_design keeps to the kit's own limits. With the 70% margin
# of the earlier stages, and before the ECO estimated the wires it touches,
# it had put an sg13g2_buf_1 on a branch's mem_ack, which then drove 170 fF
# at a 1.1 ns slew and took setup from -0.067 to -0.514 ns.
set eco_slew_margin 0
# Drivers whose extracted load lies within 5% under to 2% over the kit's
# 300 fF default limit get a buffer in the ECO: on the clean-checkout run of
# the third pass, a hold buffer of the shift pass (hold8971) drove 300.8 fF
# in the sign-off's extraction, where the flow's read just under 300, and
# with 2% under, hold8935 came out at 303.3 fF after the last pass's
# rerouting (09a94a8).
set eco_load_band {0.285 0.306}
# A clock gate's enable path with less setup slack than the margin gets a
# buffer behind each driver on it that slews over this
set eco_gating_slew 0.5
