source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# Antennas
source $::env(FLOW_DIR)/antennas.tcl
route_antenna_rounds $antenna_diode $antenna_iterations $antenna_ratio_margin $antenna_route_rounds \
  $report_dir/detail_route_drc.rpt
check_antennas -report_file $report_dir/detail_route_antennas.rpt

# Router markers
set markers 0
if {[file exists $report_dir/detail_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $report_dir/detail_route_drc.rpt]]]
}
puts "router_violations      $markers"

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
set base [file rootname $::env(OUT_DB)]
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v
