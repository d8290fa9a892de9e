source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

# Layers and their adjustments
# Crowding Metal2 slows detailed routing most, so it keeps the most room.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Antenna diodes at a partition's edge
source $::env(FLOW_DIR)/antennas.tcl
add_edge_diodes $antenna_diode $edge_diode_inputs $edge_diode_blocks

global_route -congestion_iterations 50 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# Slew, load and fanout, then setup and hold, on the routed estimate
# A routed wire from an SRAM output can exceed its 64 fF limit where the
# placement estimate did not. Setup is repaired by sizing only, as at the
# earlier stages. A level may keep a margin here for what extraction reads
# worse than the routing estimate, and keep repair_timing from taking out
# buffers, which hands their loads back to drivers after repair_design has
# checked the fanout limit. The incremental router follows the cells that
# grow, move or come in.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 20
set route_setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 0.0}]
set route_keep_buffers [expr {[info exists route_keep_buffers] ? $route_keep_buffers : 0}]
repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -skip_last_gasp \
  {*}[expr {$route_keep_buffers ? "-skip_buffer_removal" : ""}]
repair_timing -hold -hold_margin $hold_margin
# Diodes for the gates that the repair put on the edge nets
add_edge_diodes $antenna_diode $edge_diode_inputs $edge_diode_blocks
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_trees global_route
report_stage_timing global_route
save_stage
