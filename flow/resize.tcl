source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
open_stage
check_constrained

set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so scan_en and
# scan_mode get theirs by hand, beside their pins.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -location $location -buffer_name ${port}_buffer
}

# Placement again with the scan nets and port buffers, by timing
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Slew, capacitance and fanout
# repair_design passes over nets held by case analysis, which would leave
# the scan enable tree unbuffered, so it runs with scan_en and scan_mode free.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Ties
# repair_design leaves constant nets alone, so each load gets its own tie
# cell. Most are the reset pins of flip-flops that the RTL gives no reset.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage
