# Antenna diodes at a partition's edge
# A partition's abstract carries no antenna values, so neither the router
# nor check_antennas sees the gates behind its pins. A partition puts a diode
# beside the load of each of its inputs (the port buffer), and the top one
# beside each gate that a partition drives. A later stage adds them only for
# the gates that its repair brought in: a net gets diodes up to the number of
# its gates, each beside a gate with no diode of the net within 30 um.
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
      }
      if {$inst_master eq $master} {
        lappend diodes [[$iterm getInst] getLocation]
      }
    }
    if {!$edge} continue
    set gates [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] getMaster] ne $master ? 1 : [continue]}}]]
    set wanted [expr {$gates - [llength $diodes]}]
    foreach iterm [$net getITerms] {
      if {$wanted <= 0} break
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
      set diode [odb::dbInst_create $block $master edge_diode_$count]
      [$diode findITerm $diode_pin] connect $net
      $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $diode setPlacementStatus PLACED
      incr count
      incr added
      incr wanted -1
    }
  }
  puts "edge diodes: $added added"
  if {$added} {
    global_connect
    detailed_placement
  }
  return $added
}

# Cumulative antenna limits
# repair_antennas takes its -ratio_margin off the partial ratio limits only,
# and the kit gives the metal layers cumulative limits alone. On its own the
# margin never reached a metal layer. Here it also comes off the cumulative
# limits while the body runs, and the kit's values go back before anything
# writes the database.
proc with_antenna_margin {margin body} {
  set limits {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      set rule [$layer getDefaultAntennaRule]
      lappend limits $rule [$rule getCAR]
      $rule setCAR [expr {[$rule getCAR] * (1.0 - $margin / 100.0)}]
    }
  }
  catch {uplevel 1 $body} result options
  foreach {rule limit} $limits {
    $rule setCAR $limit
  }
  return -options $options $result
}

# Antenna rounds after detailed routing
# Each round repairs the nets within the ratio margin, as global routing
# does, and routes the new diodes. The strict reading of the kit's deck also
# counts the Metal1 of the gate's own pin, which check_antennas leaves out,
# so a net just under the limit by the router's reading can fail there (a
# hold buffer's input on a long column net read 198.3 in check_antennas and
# 202.1 in the deck).
proc route_antenna_rounds {diode_cell iterations margin rounds drc_report} {
  set master [[ord::get_db] findMaster $diode_cell]
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set before [llength [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master ? 1 : [continue]}}]]
    with_antenna_margin $margin {
      repair_antennas $diode_cell -iterations $iterations -ratio_margin $margin
    }
    set after [llength [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master ? 1 : [continue]}}]]
    puts "antenna round [expr {$round + 1}]: [expr {$after - $before}] diodes"
    if {$after == $before} break
    detailed_route -output_drc $drc_report -verbose 1
  }
}
