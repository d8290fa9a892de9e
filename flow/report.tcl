source $::env(FLOW_DIR)/open.tcl
open_stage
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {dbu2} {
  global dbu
  expr {$dbu2 / double($dbu * $dbu)}
}

# Cells and area
set counts {cells 0 buffers 0 inverters 0 flops 0 clock_gates 0 ties 0 macros 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    sg13g2_buf_* { dict incr counts buffers }
    sg13g2_inv_* { dict incr counts inverters }
    sg13g2_*df* { dict incr counts flops }
    sg13g2_*lgcp* { dict incr counts clock_gates }
    sg13g2_tie* { dict incr counts ties }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]

# Rows, which leave out the SRAMs, the branches, the channels and the keep-out
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 [expr {[$box dx] * [$box dy]}]]}]
}

# Timing, ideal clocks and placement parasitics
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_scene $fast min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]
set hold_slow [expr {[sta::worst_slack_scene $slow min] * 1e9}]

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set summary [open $report_dir/summary.txt w]
puts $summary "$design after detailed placement ([file tail $::env(IN_DB)]), functional mode, ideal clocks"
puts $summary [format "die_um                 %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um                %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct        %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "row_utilization_pct    %.1f" [expr {100 * $cell_area / $row_area}]]
puts $summary [format "cell_area_um2          %.0f" $cell_area]
puts $summary [format "macro_area_um2         %.0f" $macro_area]
dict for {kind count} $counts {
  puts $summary [format "%-22s %d" $kind $count]
}
puts $summary [format "cells_without_buffers  %d" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $summary [format "setup_wns_slow_ns      %.3f" $setup_wns]
puts $summary [format "setup_tns_slow_ns      %.3f" $setup_tns]
puts $summary [format "hold_wns_fast_ns       %.3f" $hold_wns]
puts $summary [format "hold_tns_fast_ns       %.3f" $hold_tns]
puts $summary [format "hold_wns_slow_ns       %.3f" $hold_slow]
close $summary
puts [read [open $report_dir/summary.txt]]
