source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
open_stage

# Routing layers, which the placer's congestion estimate reads
set_routing_layers -signal $signal_layers -clock $signal_layers

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage
