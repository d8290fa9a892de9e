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
# A partition's abstract carries no antenna values, so neither the router
# nor check_antennas sees the gates behind its pins. A partition puts a diode
# beside the load of each of its inputs (the port buffer), and the top one
# beside each gate that a partition drives.
proc add_edge_diodes {diode_cell inputs block_masters} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set edge 0
    if {$inputs} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set edge 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $block_masters} {
        set edge 1
      }
    }
    if {!$edge} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
      set diode [odb::dbInst_create $block $master edge_diode_$count]
      [$diode findITerm $diode_pin] connect $net
      lassign [$inst getLocation] x y
      $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
  puts "edge diodes: $count"
  global_connect
  detailed_placement
}
add_edge_diodes $antenna_diode $edge_diode_inputs $edge_diode_blocks

global_route -congestion_iterations 50 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# Slew, load and fanout, then setup and hold, on the routed estimate
# A routed wire from an SRAM output can exceed its 64 fF limit where the
# placement estimate did not. Setup is repaired by sizing only, as at the
# earlier stages. The incremental router follows the cells that grow, move
# or come in.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 20
repair_timing -setup -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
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
