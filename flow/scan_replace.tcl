source $::env(FLOW_DIR)/open.tcl
open_stage

# Scan twins of every flip-flop
# This runs ahead of the power grid, since scan_replace crashes on IHP once
# the grid is built.
scan_replace

# Every scan enable on scan_en
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr flops
  }
}
puts "Scan flip-flops: $flops"

report_design_area
save_stage
