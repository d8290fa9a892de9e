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
