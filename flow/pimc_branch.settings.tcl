# pimc_branch settings by stage

# Floorplan
# Fixed outline: cells with scan flip-flops and the SRAMs at 52% of the
# core, in a strip that four times over, with the channels, margins and the
# east column, makes a 3:2 top
set die_width 2804.64
set die_height 540.54
set utilization 0.52
set core_margin_x 4.80
set core_margin_y 3.78
set sram_order {u_tx_sram u_coef_sram u_capture_sram}
set sram_gap 9.60
set sram_halo 7.56

# Top outline that the strip must fit: 3:2, four strips north to south with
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
# repair_design keeps each slew this far (%) under the kit's 2.5 ns limit
set slew_margin 20
# Port buffers beside their pins, so that the views' pin loads are short
set port_buffers_at_pins 1
# Input port buffers: the top's wire to each input pin, up to 2 mm, counts
# into the antenna ratio of the gate behind the pin. With sg13g2_buf_1 there
# the chip's GDS, read strictly, gave ratios up to 521 against 200 on lane and
# control inputs whose edge diode the router had joined only through Metal4
# or Metal5.
set input_port_buffer sg13g2_buf_8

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
# The branch's scan outputs go on through the top, which gates them at its
# own ports
set scan_out_gate {}

# Clock tree
# The kit has no clock buffers of its own, so the trees use its plain
# buffers. Its Liberty limits every pin to a fanout of 8, clock pins too.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# The tree builder takes the root buffer for every buffer above the leaf
# clusters, and by default the strongest buffer for each leaf. With the
# sg13g2_buf_16 above them, release 1.1's 1,290 tree buffers drew 12.4 mW of
# the branch's 50.8. An sg13g2_buf_8 drives the branch's trunk segments
# within the slew limit, and a leaf of eight flip-flops within 60 um needs no
# more than an sg13g2_buf_4, so the leaves are sized at half of each
# buffer's capacitance limit, and no dummy loads are added for balance.
set clock_root_buffer sg13g2_buf_8
set clock_leaf_cap_derate 0.5
# A clock gate's registers are grouped into 300 um squares, each with a
# copy of the gate. One gated flip-flop placed 1.1 mm from the rest of its
# gate's registers had a 167 ps clock edge at the typical corner, against
# the sign-off's 150 ps.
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
# The tree builder puts the clock gates on the macros' tree, in clusters of
# up to four within 1.6 mm by default. With about 150 gates, clusters of
# eight within 150 um took the tree stage's skew from 0.77 to 0.56 ns, and
# 0.73 ns with the gates copied by square.
set clock_macro_cluster_size 8
set clock_macro_cluster_diameter 150
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_split_buffer sg13g2_buf_8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set setup_margin 0.3
set hold_margin 0.05

# The core tree runs 2.8 mm from the east pins to the west end of the strip.
# Metal4 and Metal5 have a quarter of the average layer's resistance, so we
# build the trees for Metal4 wires and route them on those two layers.
set clock_layers Metal4-Metal5
set clock_wire_layer Metal4

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
# Diodes at the partition's edge: beside each input's port buffer
set edge_diode_inputs 1
set edge_diode_blocks {}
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
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# Series of new rebuffer cells at least this deep are taken out
set eco_rebuffer_chain_limit 8
set eco_slew_margin 0
# A clock gate's enable path with less setup slack than the margin gets a
# buffer behind each driver on it that slews over this
set eco_gating_slew 0.5

# Timing views
# The top drives core_clk from a buffer at the branch's edge; the views are
# made at that buffer's slew on the pin at each corner (ns). The routed top
# of 405de77 delivered 0.0906 to 0.0972 ns at slow, 0.0558 to 0.0602 at
# typical and up to 0.0383 at fast
set view_clock_ports {core_clk}
set view_clock_transition {slow 0.11 typical 0.07 fast 0.045}
