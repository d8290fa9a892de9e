source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/antennas.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(IN_DB)

# Mode
# The functional pass repairs setup, hold and electrical limits. A shift
# pass, ahead of it at the top, repairs hold alone on the shift constraints,
# since the tester's zero hold budget at the lane pins binds against the
# branch views' functional arcs there.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode eq "shift"} {
  set ::env(SDC_FUNC) $::env(SDC_SHIFT)
}
set tag [expr {$mode eq "func" ? "eco" : "eco_shift"}]

# Extracted parasitics of one corner each, from a session of their own
proc extract_corners {database tag} {
  global report_dir
  set prefix $report_dir/${tag}
  exec env IN_DB=$database SPEF_PREFIX=$prefix {CORNERS=slow fast} \
    openroad -no_init -exit -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  read_corners $tag
}
proc read_corners {tag} {
  global report_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/${tag}_$corner.spef
  }
}

extract_corners $::env(IN_DB) ${tag}_routed
read_constraints
set_propagated_clock [all_clocks]
report_stage_timing ${tag}_before

# Cells as routed, to find what the repair touches
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Drivers over their load limit
# repair_design works on its own estimate of the routed wires, which can
# fall under the extracted load, so each driver over its capacitance limit on
# the extracted wires gets a buffer: a macro output beside its pin, any other
# driver halfway to the middle of its loads. A level may also name a band
# of loads around the kit's default limit of 300 fF: a driver whose extracted
# load lies in it gets a buffer too, since the sign-off's own extraction can
# read it a little over (a hold buffer at 300.8 fF where the flow read just
# under 300). A design-wide limit at the band's foot finds them; a driver
# over the band's top has a larger limit of its own and is left alone.
proc buffer_overloaded_drivers {buffer_cell {band {}}} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set report [sta::redirect_string_end]
  if {[llength $band] == 2} {
    lassign $band band_foot band_top
    set_max_capacitance $band_foot [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4
    set near [sta::redirect_string_end]
    # A design-wide limit above every cell's own gives each its own again
    set_max_capacitance 10.0 [current_design]
    foreach line [split $near "\n"] {
      if {[regexp {^\S+/\S+\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> load] && $load <= $band_top} {
        append report "\n$line"
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set done {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    if {[dict exists $done $inst_name/$pin_name]} continue
    dict set done $inst_name/$pin_name 1
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
      # Just outside the macro edge that the pin is on
      set box [$inst getBBox]
      if {$y <= [$box yMin] + $dbu} {
        set y [expr {[$box yMin] - 4 * $dbu}]
      } elseif {$y >= [$box yMax] - $dbu} {
        set y [expr {[$box yMax] + 4 * $dbu}]
      }
    } else {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [lrange [$load getAvgXY] 1 2] : [continue]}}]
      if {![llength $loads]} continue
      set load_x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / double([llength $loads])}]
      set load_y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / double([llength $loads])}]
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name load_buffer_$count -net_name load_buffer_net_$count
    incr count
  }
  puts "eco: $count overloaded drivers buffered"
}

# Clock-gating checks
# repair_timing takes a clock gate's enable for no endpoint of its own, so an
# enable path under the margin gets a buffer behind each driver on it whose
# output slews over the limit, placed beside that driver.
proc repair_gating_checks {margin slew_limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  set gates 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set end_pin [get_property $path_end endpoint]
    if {![string match sg13g2_*gcp_* [get_property [get_cells -of_objects $end_pin] ref_name]]} continue
    incr gates
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew_limit} continue
      dict set drivers [get_full_name $pin] [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] \
        [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    }
  }
  set count 0
  dict for {pin_name driver} $drivers {
    lassign $driver inst net
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name gating_buffer_$count -net_name gating_buffer_net_$count
    incr count
  }
  puts "eco: $gates clock-gate enables under [format %.2f $margin] ns, $count drivers buffered"
}

# Wires of every net on a new, resized or moved cell are routed again
proc route_changes {before drc_report} {
  global signal_layers clock_layers
  set block [ord::get_db_block]
  set touched {}
  dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[dict size $touched]} {
    detailed_route -output_drc $drc_report -verbose 1
  }
  return [dict size $touched]
}

# Chains of rebuffer cells
# The setup repair can string dozens of rebuffer cells in series on one
# path: at 405de77 the top's last pass put 38 sg13g2_buf_1 on
# u_lms_updater.phase[22], read -0.140 ns on its estimate, and the
# extraction read -1.796 ns. New rebuffer cells in series deeper than the
# limit are taken out again, and the path is sized instead.
proc remove_rebuffer_chains {before limit} {
  set block [ord::get_db_block]
  set rebuffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match rebuffer* $name] && ![dict exists $before $name]} {
      dict set rebuffers $name $inst
    }
  }
  # First rebuffer of each series and depth below it
  set roots {}
  dict for {name inst} $rebuffers {
    set depth 1
    set root $name
    set current $inst
    while {1} {
      set net [[$current findITerm A] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
      set driver [[$net getFirstOutput] getInst]
      if {![dict exists $rebuffers [$driver getName]] || $depth > 1000} break
      set current $driver
      set root [$driver getName]
      incr depth
    }
    dict lappend roots $root [list $name $depth]
  }
  set removed {}
  dict for {root members} $roots {
    set deepest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    if {$deepest >= $limit} {
      lappend removed {*}[lmap member $members {lindex $member 0}]
    }
  }
  puts "eco: [dict size $rebuffers] new rebuffer cells, [llength $removed] in series deeper than $limit taken out"
  # remove_buffers with no argument takes out every buffer, the clock tree too
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}

proc worst_slacks {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {min([sta::worst_slack_scene $fast min], [sta::worst_slack_scene $slow min]) * 1e9}]]
}

# Edits ahead of the timing repair
# The margin diodes and the buffers at overloaded drivers follow from the
# routed wires and their extracted loads, not from slack. They are routed
# and extracted first, so that the repair times the netlist that it edits.
# On the input's extraction, a net that such a buffer had split kept its
# old pins in the SPEF (STA-1651) and was timed without its wire.
# Fill comes out so that cells can move and grow, and goes back after.
set margin_diodes [info exists antenna_cumulative_margin]
set changed [expr {$margin_diodes || $mode eq "func"}]
set parasitics ${tag}_routed
if {$changed} {
  set before [cell_places]
  remove_fillers
  global_route -start_incremental
  # Diodes for the gates within the margin of the metal layers' cumulative
  # limits, read on the routed nets before any repair
  if {$margin_diodes} {
    add_margin_diodes $antenna_diode $antenna_cumulative_margin $antenna_fanout_limit \
      $report_dir/${tag}_margin_antennas.rpt
  }
  if {$mode eq "func"} {
    buffer_overloaded_drivers sg13g2_buf_4 [expr {[info exists eco_load_band] ? $eco_load_band : {}}]
  }
  detailed_placement
  if {[route_changes $before $report_dir/${tag}_edits_drc.rpt]} {
    set parasitics ${tag}_edited
    write_db $report_dir/$parasitics.odb
    extract_corners $report_dir/$parasitics.odb $parasitics
  }
}

lassign [worst_slacks] setup_slack hold_slack
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [sta::redirect_string_end]]
puts [format "eco: setup %.3f ns, hold %.3f ns before repair" $setup_slack $hold_slack]
if {$electrical ne ""} {
  puts "eco: electrical limits broken before repair\n$electrical"
}
# A pass repairs what is under its margins, not only what fails: each pass
# reroutes nets, and the extraction after the top's last one read setup at
# +0.009 ns where the repair of a miss would have aimed at the margin.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set repair_setup [expr {$mode eq "func" && $setup_slack < $eco_setup_margin}]
set repair_hold [expr {$hold_slack < $hold_margin}]
if {$mode ne "func"} {
  set electrical ""
}

if {$repair_setup || $repair_hold || $electrical ne ""} {
  # Repair inside an incremental route
  set before [cell_places]
  if {!$changed} {
    remove_fillers
    set changed 1
  }
  global_route -start_incremental
  # Every net gets a placement estimate, which the extracted SPEF then
  # replaces again. The estimate stays the resizer's source for the nets
  # that its repair touches: with none, each net on a resized or new cell was
  # timed with no wire at all, and a repair that read +0.096 ns came out at
  # -0.120 ns once routed and extracted.
  estimate_parasitics -placement
  read_corners $parasitics
  if {$mode eq "func"} {
    repair_design -slew_margin $eco_slew_margin
  }
  # Here setup may also buffer: the last misses are long wires from
  # small drivers, which sizing alone left short (the kit has no
  # sg13g2_nand2 above drive 2). It takes out no buffer: that joins two
  # routed nets, and the rerouting below follows only the cells that changed.
  if {$repair_setup} {
    # Buffering follows each net's global route. After an earlier pass the
    # database keeps guides that the detailed router did not update, and a
    # functional pass after the shift pass stopped on one of them in a
    # trial run (RSZ-0074, a route to one pin of two). Such a repair goes on
    # without buffering.
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "eco: setup repair stopped on a stale global route ($message), repaired again without buffering"
      repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering
    }
    if {[remove_rebuffer_chains $before $eco_rebuffer_chain_limit]} {
      repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering
    }
  }
  if {$mode eq "func"} {
    repair_gating_checks $eco_setup_margin $eco_gating_slew sg13g2_buf_4
  }
  repair_timing -hold -hold_margin $hold_margin
  # Diodes for the gates that the repair put on the edge nets
  add_edge_diodes $antenna_diode $edge_diode_inputs $edge_diode_blocks
  detailed_placement
  lassign [worst_slacks] setup_slack hold_slack
  puts [format "eco: setup %.3f ns, hold %.3f ns after repair, on the estimate of the nets that it changed" \
    $setup_slack $hold_slack]
  route_changes $before $report_dir/eco_drc.rpt
}

if {$changed} {
  # Antennas on the new wires, as after the first detailed route
  route_antenna_rounds $antenna_diode $antenna_iterations $antenna_ratio_margin $antenna_route_rounds \
    $report_dir/eco_drc.rpt
  check_antennas -report_file $report_dir/eco_antennas.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  save_stage
  extract_corners $::env(OUT_DB) ${tag}_repaired
  report_stage_timing ${tag}_after
}

report_clock_trees $tag
save_stage
set base [file rootname $::env(OUT_DB)]
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v
