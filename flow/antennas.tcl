# Antenna diodes at a partition's edge
# A partition's abstract gives each output pin the diffusion of its drivers
# on the pin's own layer, but inside the partition a driver can reach that
# pin through Metal4 or Metal5 only. check_antennas then takes the top's
# wire to the pin as protected where the kit's deck read strictly does not.
# A partition puts a diode beside the load of each of its inputs (the port
# buffer), and the top one beside each gate that a partition drives. A later
# stage adds them only for the gates that its repair brought in: an input's
# net gets diodes up to the number of its gates, and on a net that a
# partition drives each gate gets one, in both cases beside a gate with no
# diode of the net within 30 um.
proc add_edge_diodes {diode_cell inputs block_masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {30 * $dbu}]
  set master [[ord::get_db] findMaster $diode_cell]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
  # New diodes are numbered on from the last one
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^edge_diode_(\d+)$} [$inst getName] -> number]} {
      set count [expr {max($count, $number + 1)}]
    }
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set edge 0
    set driven 0
    if {$inputs} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set edge 1
        }
      }
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst_master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [$inst_master getName] in $block_masters} {
        set edge 1
        set driven 1
      }
      if {$inst_master eq $master} {
        lappend diodes [[$iterm getInst] getLocation]
      }
    }
    if {!$edge} continue
    set gates [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] getMaster] ne $master ? 1 : [continue]}}]]
    set wanted [expr {$gates - [llength $diodes]}]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    # A hold buffer that takes over a gate leaves the gate's diode on the
    # partition's net, away from the buffer's input, so the count of diodes
    # says nothing there. At 405de77, 77 hold buffers on such nets had none
    # within 30 um, up to 330 um off, and the kit's deck read strictly failed
    # four of them at ratios up to 613.
    foreach iterm [$net getITerms] {
      if {$wanted <= 0 && !$driven} break
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $master} continue
      lassign [$inst getLocation] x y
      set covered 0
      foreach place $diodes {
        lassign $place diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $near} {
          set covered 1
        }
      }
      if {$covered} continue
      if {$loads >= $::antenna_fanout_limit} {
        puts "edge diodes: [$net getName] has $loads loads, no diode at [$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
      set diode [odb::dbInst_create $block $master edge_diode_$count]
      [$diode findITerm $diode_pin] connect $net
      $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $diode setPlacementStatus PLACED
      incr count
      incr added
      incr wanted -1
      incr loads
    }
  }
  # Where a level sets edge_diode_block_inputs, each input pin of a partition
  # gets a diode of its own just outside the partition's edge. The
  # partition's own diode beside its port buffer counts for the level above
  # in the abstract's ANTENNADIFFAREA, but its router may join that diode to
  # the net only through Metal4 or Metal5, and the kit's deck read strictly
  # then takes the top's long Metal4 wire against the port buffer's gate
  # alone (release 1.0: 222.1; with the margin diodes, three port buffers up
  # to 237.7). A net at the fanout limit gets none.
  if {[info exists ::edge_diode_block_inputs] && $::edge_diode_block_inputs} {
    set pin_diodes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set block_inputs {}
      set diodes {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $block_masters} {
          lappend block_inputs $iterm
        } elseif {[$inst getMaster] eq $master} {
          lappend diodes [$inst getLocation]
        }
      }
      foreach iterm $block_inputs {
        if {$loads >= $::antenna_fanout_limit} {
          puts "edge diodes: [$net getName] has $loads loads, no diode at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          break
        }
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        set edges [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 3 * $dbu}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 5 * $dbu}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        set covered 0
        foreach place $diodes {
          lassign $place diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $near} {
            set covered 1
          }
        }
        if {$covered} continue
        set diode [odb::dbInst_create $block $master edge_diode_$count]
        [$diode findITerm $diode_pin] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes [list $x $y]
        incr count
        incr added
        incr pin_diodes
        incr loads
      }
    }
    puts "edge diodes: $pin_diodes beside partition input pins"
  }
  puts "edge diodes: $added added"
  if {$added} {
    global_connect
    detailed_placement
  }
  return $added
}

# Antenna rounds after detailed routing
# Each round repairs the nets within the ratio margin, as global routing
# does, and routes the new diodes, until a round adds none. The margin acts
# on the kit's partial limits only, which leaves the metal layers, with
# cumulative limits alone, at the bare limit of 200. Taking it off those
# too added diodes that took nets over the fanout limit of 8, and the ECO's
# repair of that did not converge.
proc route_antenna_rounds {diode_cell iterations margin rounds drc_report} {
  set master [[ord::get_db] findMaster $diode_cell]
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set before [llength [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master ? 1 : [continue]}}]]
    repair_antennas $diode_cell -iterations $iterations -ratio_margin $margin
    set after [llength [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master ? 1 : [continue]}}]]
    puts "antenna round [expr {$round + 1}]: [expr {$after - $before}] diodes"
    if {$after == $before} break
    detailed_route -output_drc $drc_report -verbose 1
  }
}

# Margin on the cumulative limits
# The kit's deck, read strictly on the chip's GDS, also counts the Metal1 of
# the gate's own pin, which check_antennas leaves out, so a net that
# check_antennas reads just under the metal layers' cumulative limit can
# fail there (release 1.0: three gates at 200.1 to 222.1). Where a level
# sets antenna_cumulative_margin, each ECO pass reads the routed nets against
# limits lowered by that share and puts a diode beside each gate that fails
# them, before the pass routes its changed nets again. A diode's pin is one
# load in the kit's Liberty, and buffers that the ECO put on nets taken over
# the fanout limit by diodes made its repair diverge, so a net at the limit
# gets none and is named. repair_antennas is not used here: taking its
# diodes out again left gaps in its numbering, and the next session's repair
# then named a new diode after an existing one and crashed.
proc add_margin_diodes {diode_cell cumulative_margin fanout_limit report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode_cell]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
  set limits {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      set rule [$layer getDefaultAntennaRule]
      lappend limits $rule [$rule getCAR]
      $rule setCAR [expr {[$rule getCAR] * (1.0 - $cumulative_margin / 100.0)}]
    }
  }
  set failed [catch {check_antennas -report_file $report} message options]
  foreach {rule limit} $limits {
    $rule setCAR $limit
  }
  if {$failed} {
    return -options $options $message
  }
  # Violating gates by net: a Pin block with a VIOLATED line
  set gates {}
  set net ""
  set pin ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $channel
        error "antenna margin: a violation in $report outside a net's pin"
      }
      dict set gates $net $pin 1
    }
  }
  close $channel
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^margin_diode_(\d+)$} [$inst getName] -> number]} {
      set count [expr {max($count, $number + 1)}]
    }
  }
  set added 0
  dict for {net_name pins} $gates {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna margin: no net $net_name"
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    foreach pin_name [dict keys $pins] {
      if {$loads >= $fanout_limit} {
        puts "antenna margin: $net_name has $loads loads, no diode beside $pin_name"
        continue
      }
      set slash [string last "/" $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna margin: no instance for $pin_name"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      if {[[$inst getMaster] isBlock]} {
        # Just outside the partition's edge nearest the pin
        set box [$inst getBBox]
        set edges [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 3 * $dbu}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 5 * $dbu}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      } else {
        lassign [$inst getLocation] x y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
      set diode [odb::dbInst_create $block $master margin_diode_$count]
      [$diode findITerm $diode_pin] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
      incr added
      incr loads
    }
  }
  puts "antenna margin: $added diodes added"
  return $added
}
