source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
source $::env(FLOW_DIR)/stage_report.tcl
open_stage
check_constrained

# Clock wires on their own layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Clock gates near their registers
# Synthesis gives each enable one gate, and an enable such as a stage valid
# can load registers of two units that lie far apart on the strip, so that
# the gated tree would run between them. A gate's registers are taken in
# order along the longer side of their box and cut into groups that each
# fit in a square of the span, and each group after the first gets a copy
# of the gate at its centre.
proc split_clock_gates {master_name span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set groups {}
    set group {}
    foreach sink [lsort -integer -index $axis $sinks] {
      if {[llength $group]} {
        set along [lmap member $group {lindex $member $axis}]
        set across [lmap member [concat $group [list $sink]] {lindex $member [expr {1 - $axis}]}]
        if {[lindex $sink $axis] - [lindex $along 0] > $limit ||
            [tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] > $limit} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $sink
    }
    lappend groups $group
    # Gate and net names follow the wrapper instance, whose cell is u_cell
    set base [regsub {\.u_cell$} [$inst getName] {}]
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set members [lindex $groups $index]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
      set copy [odb::dbInst_create $block $master ${base}_$index.u_cell]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${base}_$index.gated_clk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr count
    }
  }
  puts "clock gates: $count copies added"
}
if {[info exists clock_gate_span]} {
  split_clock_gates sg13g2_slgcp_1 $clock_gate_span
  detailed_placement
  estimate_parasitics -placement
}

# Clock trees for core_clk and lane_clk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets \
  -sink_buffer_max_cap_derate $clock_leaf_cap_derate -dont_use_dummy_load \
  {*}[expr {[info exists clock_macro_cluster_size] ? [list -macro_clustering_size $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter] : {}}] \
  {*}[expr {[info exists clock_ndr] ? [list -apply_ndr $clock_ndr] : {}}]

# Clock fanout
# Where a tree's short segments get no buffers, a branch point can drive
# more than the kit's fanout limit of 8 (64 registers behind one clock gate
# gave a root with 16 loads). Such a driver's loads are split by position
# into groups of 8, each behind a buffer of its own.
proc split_clock_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[$iterm getAvgXY] $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
      set pins [lmap load $group {
        set iterm [lindex $load 3]
        sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      # insert_buffer appends a number to the names that it is given
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clock_split_$count -net_name clock_split_net_$count]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$buffer eq "NULL"} {
        error "no buffer after insert_buffer on [$net getName]"
      }
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "clock fanout: $count buffers added"
}
split_clock_fanout $clock_fanout_limit $clock_split_buffer

# Clock pins of the partitions
# A partition's timing view is made at the clock edge that its own
# constraints give the pin, and its arcs are tables of output load only, so
# the edge that the tree delivers never reaches them. The tree had reached
# branch 0's core_clk at a slew of 0.48 ns, over one sg13g2_buf_8 driving
# three partition pins on 525 fF, and flat timing read that branch's
# clock-to-output 0.11 ns later than the view did. Where a level lists
# block_clock_pins, each of those pins gets a buffer of its own just outside
# the partition's edge, whose edge the view is made for.
proc buffer_block_clock_pins {pin_names buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no connected clock pin $name on [$inst getName]"
      }
      # Just outside the edge nearest the pin
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set gap [expr {3 * $dbu}]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - 10 * $dbu}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - 5 * $dbu}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      set pin [sta::find_pin "[$inst getName]/$name"]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_pin_$count -net_name clock_pin_net_$count]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$buffer eq "NULL"} {
        error "no buffer after insert_buffer on [$inst getName]/$name"
      }
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "partition clock pins: $count buffers added"
}
if {[info exists block_clock_pins]} {
  buffer_block_clock_pins $block_clock_pins $block_clock_buffer
}

# Outputs of the partitions onto long wires
# A partition's output buffer is sized for the load that its constraints
# give it (20 fF), and a branch's mem_ack then drove 0.13 to 0.25 pF of the
# top's wire from an sg13g2_buf_2, 0.5 to 0.64 ns of a same-cycle path that
# release 1.0's flat timing and a later top sign-off missed by about
# 0.02 ns. Where a level lists block_output_pins, each of those pins drives
# only a buffer of its own just outside the partition's edge, which drives
# the top's loads.
proc buffer_block_output_pins {pin_names buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no connected output pin $name on [$inst getName]"
      }
      set loads [lmap load [[$iterm getNet] getITerms] {
        expr {[$load isInputSignal] ? [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] : [continue]}}]
      if {![llength $loads]} continue
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 10 * $dbu}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 3 * $dbu}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 5 * $dbu}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 3 * $dbu}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name output_pin_$count -net_name output_pin_net_$count]
      if {[$block findInst [get_full_name $buffer]] eq "NULL"} {
        error "no buffer after insert_buffer on [$inst getName]/$name"
      }
      incr count
    }
  }
  puts "partition output pins: $count buffers added"
}
if {[info exists block_output_pins]} {
  buffer_block_output_pins $block_output_pins $block_output_buffer
}

# Gated trees against the rest of the tree
# The tree builder makes the tree below each clock gate apart and hangs the
# gate on its parent like a register, so that a gate's registers come a
# gate and a subtree later than the registers beside it. In the branch at
# 405de77 they came up to 0.45 ns after the ungated registers' median at
# slow, and at the top the gates of the east port registers 0.7 ns before
# it. A gate whose registers come later than the window moves to the
# latest tap of the ungated tree near it that is early enough, and a gate
# whose registers come earlier gets buffers at its clock input, as does a
# leaf of the ungated tree whose registers come early. Arrivals are the
# late rising edge at the slow corner on the placement estimate.
proc clock_upstream_gate {net gate_master} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_master} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Register clock pins below a clock net, through buffers only
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[clock_sinks_below $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc balance_clock_gates {gate_master delay_buffer target late_window early_window fanout_limit radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  set moved 0
  set delays 0
  set tap_added {}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    # Ungated registers and taps of each clock
    set ungated {}
    set taps {}
    set leaves {}
    set early {}
    set late {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [clock_upstream_gate $net $gate_master] ne ""} continue
      set driver_master [[$driver getInst] getMaster]
      set loads [clock_loads $net]
      set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set clocks [get_property $driver_pin clocks]
      if {[llength $clocks] != 1} continue
      set clock [get_name [lindex $clocks 0]]
      # Taps: nets of the tree builder's buffers, not the leaves, and not
      # the nets that this balance made
      if {[string match sg13g2_buf_* [$driver_master getName]] && ![string match *_delay_net_* [$net getName]]} {
        lassign [$driver getAvgXY] found x y
        set added [expr {[dict exists $tap_added [$net getName]] ? [dict get $tap_added [$net getName]] : 0}]
        dict lappend taps $clock [list $net [get_property $driver_pin arrival_max_rise] $x $y [llength $loads] $added]
      }
      set registers {}
      foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_*df* [$master getName]] || [string match RM_* [$master getName]]} {
          lappend registers [pin_arrival $iterm]
        }
      }
      dict lappend ungated $clock {*}$registers
      if {[llength $registers] && [llength $registers] == [llength $loads] &&
          [string match sg13g2_buf_* [$driver_master getName]]} {
        lappend leaves [list $clock [$driver getInst] [mean $registers]]
      }
    }
    set median {}
    dict for {clock arrivals} $ungated {
      set sorted [lsort -real $arrivals]
      dict set median $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set changed 0
    set worst 0.0
    foreach gate $gates {
      set clk [$gate findITerm CLK]
      set clk_pin [sta::find_pin "[$gate getName]/CLK"]
      set clocks [get_property $clk_pin clocks]
      if {[llength $clocks] != 1} continue
      set clock [get_name [lindex $clocks 0]]
      if {![dict exists $median $clock]} continue
      set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
      if {![llength $sinks]} continue
      set offset [expr {[mean [lmap sink $sinks {pin_arrival $sink}]] - [dict get $median $clock] - $target}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset > $late_window && [dict exists $taps $clock]} {
        lappend late [list $gate $clock $offset [pin_arrival $clk]]
      } elseif {$offset < -$early_window} {
        lappend early [list $gate CLK $offset]
      }
    }
    # Moves, after every arrival is read
    foreach item $late {
      lassign $item gate clock offset gate_arrival
      set clk [$gate findITerm CLK]
      lassign [$gate getLocation] gx gy
      if {[dict exists $taps $clock]} {
        # Latest tap near the gate at or before the arrival that the gate
        # needs, and no further before it than the gate is late now
        set needed [expr {$gate_arrival - $offset}]
        set best ""
        set best_arrival -1.0
        foreach tap [dict get $taps $clock] {
          lassign $tap net arrival x y loads added
          set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
          # Two more loads at most on a tap, which slow what is below it
          if {$loads >= $fanout_limit || $added >= 2 || $distance > $radius || $net eq [$clk getNet]} continue
          # About 1 ps for each 4 um of clock wire from the tap at slow
          set estimate [expr {$arrival + $distance / 4000.0}]
          if {$estimate <= $needed + 0.02 && $estimate > $needed - $offset && $estimate > $best_arrival} {
            set best $net
            set best_arrival $estimate
          }
        }
        if {$best ne "" && $best_arrival > -1.0} {
          $clk disconnect
          $clk connect $best
          set index [lsearch -index 0 [dict get $taps $clock] $best]
          dict incr tap_added [$best getName]
          lassign [lindex [dict get $taps $clock] $index] net arrival x y loads added
          dict set taps $clock [lreplace [dict get $taps $clock] $index $index \
            [list $net $arrival $x $y [expr {$loads + 1}] [expr {$added + 1}]]]
          incr moved
          incr changed
        }
      }
    }
    # Early leaves of the ungated tree get buffers at their driver's input
    foreach leaf $leaves {
      lassign $leaf clock driver arrival
      set offset [expr {$arrival - [dict get $median $clock]}]
      if {$offset < -$early_window} {
        set worst [expr {max($worst, abs($offset))}]
        lappend early [list $driver A $offset]
      }
    }
    # The moves above change nets under the estimate, so it is made again
    # before any buffer goes in
    if {[llength $early]} {
      estimate_parasitics -placement
    }
    foreach item $early {
      lassign $item inst pin_name offset
      # A buffer at slow adds about 0.08 ns ahead of one clock input
      set count [expr {max(1, int(round(-$offset / 0.08)))}]
      lassign [$inst getLocation] x y
      set input [sta::find_pin "[$inst getName]/$pin_name"]
      set name [regsub -all {[^A-Za-z0-9_]} [regsub {\.u_cell$} [$inst getName] {}] _]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [list $input] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${name}_delay_${round}_$index -net_name ${name}_delay_net_${round}_$index]
        set buffer [$block findInst [get_full_name $buffer]]
        if {$buffer eq "NULL"} {
          error "no buffer after insert_buffer at [$inst getName]/$pin_name"
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        incr delays
      }
      incr changed
    }
    puts [format "clock gates, round %d: worst offset %.3f ns from the ungated median, %d changed" $round $worst $changed]
    if {!$changed} break
    detailed_placement
  }
  puts "clock gates: $moved moved to earlier taps, $delays delay buffers added"
}
if {[info exists clock_gate_window]} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
  balance_clock_gates sg13g2_slgcp_1 $clock_delay_buffer $clock_gate_target {*}$clock_gate_window \
    $clock_fanout_limit $clock_tap_radius
}

# Branch clock pins against the top's registers
# The tree builder balances a partition's clock pin to the insertion that
# its view gives, the latest register, so that the four branches' registers
# came 0.3 to 0.7 ns before the top's at 405de77 and flat timing read a
# skew of 1.4 ns. Each partition's view stage writes its registers' mean
# arrival beside the view, and each partition clock pin gets buffers ahead
# of its pin buffer until that mean, counted from the pin, meets the top's
# ungated registers' median less the offset that the level allows.
proc align_block_clock_pins {clock pin_name buffer_cell offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set latency_file ""
    foreach lib $::env(MACRO_LIBS_SLOW) {
      if {[file rootname [file tail $lib]] eq "[$master getName]_slow"} {
        set latency_file [file rootname $lib].clock_latency
      }
    }
    if {$latency_file eq "" || ![file exists $latency_file]} {
      error "no clock latency file beside the slow view of [$master getName]"
    }
    set handle [open $latency_file]
    set latencies {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\S+) ([0-9.]+)$} $line -> name value]} {
        dict set latencies $name $value
      } elseif {![regexp {^(#.*)?$} $line]} {
        error "unread line in $latency_file: $line"
      }
    }
    close $handle
    if {![dict exists $latencies $clock]} {
      error "no latency of $clock in $latency_file"
    }
    set latency [dict get $latencies $clock]
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
    set driver_input [sta::find_pin "[[$driver getInst] getName]/A"]
    lassign [[$driver getInst] getLocation] x y
    set added 0
    set start [get_property $pin arrival_max_rise]
    while {$added < 12} {
      set arrival [get_property $pin arrival_max_rise]
      set short [expr {$median - $offset - $latency - $arrival}]
      if {$short < 0.04} break
      set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $driver_input] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_${pin_name}_delay_$added -net_name ${name}_${pin_name}_delay_net_$added]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$buffer eq "NULL"} {
        error "no buffer after insert_buffer ahead of [$inst getName]/$pin_name"
      }
      [[$buffer findITerm X] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr added
    }
    puts [format "%s/%s: %d buffers, pin %.3f -> %.3f ns, registers' mean %.3f ns after it, top median %.3f ns" \
      [$inst getName] $pin_name $added $start $arrival $latency $median]
  }
}
if {[info exists block_clock_offset]} {
  detailed_placement
  align_block_clock_pins core_clk [lindex $block_clock_pins 0] $clock_delay_buffer $block_clock_offset
}

# Trees of related clocks
# The tree builder balances each clock alone. Where two clocks have aligned
# edges at their pins and paths between them, the earlier tree gets buffers
# at its root until its registers' mean arrival meets the other's, at the
# slow corner.
proc balance_clock {clock reference buffer_cell} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  set target [mean_clock_arrival $reference slow]
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 10.0}]]
  set added 0
  while {1} {
    set arrival [mean_clock_arrival $clock slow]
    set step [expr {$added ? ($arrival - $start) / $added : 0.1}]
    if {$added == 0} {
      set start $arrival
    }
    if {$target - $arrival < $step / 2 || $added >= 60} break
    insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer_cell -location $location \
      -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_net_$added
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s: %d root buffers, mean arrival %.3f ns against %s %.3f ns" $clock $added $arrival $reference $target]
}
foreach {clock reference} [expr {[info exists balanced_clocks] ? $balanced_clocks : {}}] {
  balance_clock $clock $reference $clock_balance_buffer
}

detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
# The constraints count the port delays from the mean register arrival,
# which exists only now, so we read them again with the tree in place.
set ::clock_tree_built 1
read_constraints
# The constraints reset the wire estimate of the clock nets
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees cts_built

# Setup, then hold, at both corners
# Setup is repaired without buffering, as after placement, and with a margin
# for the routed wires, which cost about half a nanosecond on the longest
# paths at global routing.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_trees cts
report_stage_timing cts
save_stage
