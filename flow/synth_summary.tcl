# Cell count and area of a synthesized netlist, without buffers, and the
# area that the scan flip-flops will add
package require json

lassign $argv stat_file lib_file

set stat [json::json2dict [read [open $stat_file]]]
set module [lindex [dict values [dict get $stat modules]] 0]
set by_type [dict get $module num_cells_by_type]

# Cell areas from the Liberty file
set areas {}
set cell ""
foreach line [split [read [open $lib_file]] "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} continue
  if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
    dict set areas $cell $area
    set cell ""
  }
}

# Scan twins of the plain flip-flops
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set flops 0
set scan_area 0.0
dict for {type count} $by_type {
  if {[string match RM_* $type] || $type eq "pimc_branch"} {
    incr macros $count
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $count * [dict get $areas $type]}]
  if {[dict exists $scan_twin $type]} {
    incr flops $count
    set twin [dict get $scan_twin $type]
    set scan_area [expr {$scan_area + $count * ([dict get $areas $twin] - [dict get $areas $type])}]
  } elseif {[string match sg13g2_sdf* $type]} {
    incr flops $count
  }
}
set total_area [dict get $module area]
set macro_area [expr {$total_area - $cell_area}]

puts [format "cells_without_buffers  %d" $cells]
puts [format "cell_area_um2          %.0f" $cell_area]
puts [format "flip_flops             %d" $flops]
puts [format "scan_added_area_um2    %.0f" $scan_area]
puts [format "cell_area_scan_um2     %.0f" [expr {$cell_area + $scan_area}]]
puts [format "macros                 %d" $macros]
puts [format "macro_area_um2         %.0f" $macro_area]
puts [format "core_at_52pct_mm2      %.3f" [expr {($cell_area + $scan_area + $macro_area) / 0.52 / 1e6}]]
