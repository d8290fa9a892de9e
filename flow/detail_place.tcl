source $::env(FLOW_DIR)/open.tcl
open_stage

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
save_stage
