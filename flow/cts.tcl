source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
source $::env(FLOW_DIR)/stage_report.tcl
open_stage
check_constrained

# Clock wires on their own layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Clock trees for core_clk and lane_clk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
# The constraints count the port delays from the mean register arrival,
# which exists only now, so we read them again with the tree in place.
set ::clock_tree_built 1
read_constraints
# The constraints reset the wire estimate of the clock nets
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees cts_built

# Setup, then hold, at both corners
# Setup is repaired without buffering, as after placement, and with a margin
# for the routed wires, which cost about half a nanosecond on the longest
# paths at global routing.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_trees cts
report_stage_timing cts
save_stage
