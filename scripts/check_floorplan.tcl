# Holds a placed level to its floorplan and scan targets.
# Usage: LEVEL=pimc_branch DATABASE=build/pimc_branch/6_scan_stitch.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level.settings.tcl
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc check {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "MISS  $message"
    incr misses
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers
# The limits name the top signal layer, and the flow must not route above it.
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
check {$top_routing_layer eq $limit_layer} "top routing layer $top_routing_layer is the limit's $limit_layer"
check {[lindex [split $signal_layers -] end] eq $top_routing_layer} "signal layers $signal_layers end on $top_routing_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "no signal pin above $top_routing_layer ([llength $high_pins] found)"

regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
check {$supply_layer eq $limit_supply_layer} "supply pins on $supply_layer, the limit's $limit_supply_layer"
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
check {[dict keys $supply_pin_layers] eq [list $supply_layer]} "supply pins on [dict keys $supply_pin_layers] alone"

# Pins by edge
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc edge_rule {level name} {
  if {$level eq "pimc_branch"} {
    return [expr {[string match txref_* $name] ? "west" : "east"}]
  }
  switch -regexp -- $name {
    {^lane\d_|^lane_clk\d} { return north }
    {^txref} { return west }
    {^rxout} { return east }
    default { return south }
  }
}

set wrong_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[pin_edge $bterm] ne [edge_rule $level $name]} {
    lappend wrong_side "$name ([pin_edge $bterm])"
  }
}
check {[llength $wrong_side] == 0} "every pin on its edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"

# Macros: legal, in R0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check {[$inst getOrient] eq "R0"} "$name in R0 ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name inside the core"
  lassign [$inst getLocation] x y
  check {$x % $grid == 0 && $y % $grid == 0} "$name on the manufacturing grid"
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    set overlap [expr {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]}]
    check {!$overlap} "[$a getName] and [$b getName] apart"
  }
}

# Utilization of the synthesized cells and macros
# Buffers and ties that the flow adds later are left out, so that a placed
# database is held to the floorplan's target.
set area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set all_area [expr {$all_area + $cell_area}]
  if {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
    set area [expr {$area + $cell_area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {$area / $core_area}]
puts [format "      utilization %.1f%% of synthesized cells and macros, %.1f%% of all" \
  [expr {100 * $placed_utilization}] [expr {100 * $all_area / $core_area}]]

if {$level eq "pimc_branch"} {
  check {abs($placed_utilization - $utilization) <= 0.01} \
    [format "utilization %.1f%% within 1 point of %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]
  check {[$die dx] > [$die dy]} "long side east-west"

  # SRAM row along the north edge, west to east in the wrapper order
  set row {}
  foreach wrapper $sram_order {
    foreach inst $macros {
      if {[string match "*$wrapper.u_macro" [$inst getName]]} {
        lappend row $inst
      }
    }
  }
  check {[llength $row] == [llength $sram_order]} "one SRAM for each of $sram_order"
  set previous -1
  foreach inst $row {
    set box [$inst getBBox]
    check {[um [expr {[$core yMax] - [$box yMax]}]] < 4.0} "[$inst getName] against the north edge"
    check {[$box xMin] > $previous} "[$inst getName] east of the one before"
    set previous [$box xMin]
  }
} else {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check {abs($ratio - $aspect) < 0.01 * $aspect} [format "outline %.3f:1, 3:2" $ratio]

  # Keep-out at the north-east corner
  set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] [$die xMax] [$die yMax]]
  lassign $keepout kx0 ky0 kx1 ky1
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set blocked 1
    }
  }
  check {$blocked} "placement blockage over the keep-out"
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  set open_layers {}
  foreach layer $routing_layers {
    if {$layer ni $blocked_layers} {
      lappend open_layers $layer
    }
  }
  check {[llength $open_layers] == 0} "routing blockage over the keep-out on every layer (open: $open_layers)"
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box yMax] > $ky0} {
      lappend intruders [$inst getName]
    }
  }
  check {[llength $intruders] == 0} "no cell in the keep-out ([llength $intruders] found)"

  # Branch strips: north to south, west margin, channels
  set strips {}
  foreach name $branch_order {
    lappend strips [$block findInst $name]
  }
  set previous ""
  foreach inst $strips {
    set box [$inst getBBox]
    check {[um [expr {[$box xMin] - [$die xMin]}]] >= $margin_west - 0.5} "[$inst getName] west margin"
    if {$previous ne ""} {
      set gap [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      check {$gap > 0 && $gap <= $channel} [format "channel above [$inst getName] %.2f um, at most %.0f" $gap $channel]
    } else {
      check {[um [expr {[$die yMax] - [$box yMax]}]] >= $margin_north} "[$inst getName] north margin"
    }
    set previous $inst
  }
  check {[um [expr {[[$previous getBBox] yMin] - [$die yMin]}]] >= $margin_south} "[$previous getName] south margin"

  # Lane pins west of the keep-out
  set east_of_corridor {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^lane\d_|^lane_clk\d} [$bterm getName]]} {
      if {[[[lindex [$bterm getBPins] 0] getBBox] xMax] > $kx0} {
        lappend east_of_corridor [$bterm getName]
      }
    }
  }
  check {[llength $east_of_corridor] == 0} "lane pins west of the keep-out"
}

# Scan chains, traced from each scan_in port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The next scan flip-flop on a net, or the chain's scan_out port, through
# buffers
proc next_in_chain {net index} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_in_chain [[$inst findITerm X] getNet] $index]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set in_chain {}
dict for {clock indexes} $scan_chains {
  foreach index $indexes {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {1} {
      set step [next_in_chain $net $index]
      if {$step eq ""} break
      lassign $step kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      if {[dict exists $in_chain [$object getName]]} {
        puts "      [$object getName] met twice"
        break
      }
      dict set in_chain [$object getName] $index
      dict set clocks [clock_source [$object findITerm CLK]] 1
      set last $object
      set net [[$object findITerm Q] getNet]
      if {$length > 100000} break
    }
    check {$end eq "scan_out\[$index\]"} "chain $index from scan_in\[$index\] ends at scan_out\[$index\] ($end)"
    check {$length > 0 && $length <= $max_chain_length} "chain $index has $length flip-flops, at most $max_chain_length"
    check {[dict keys $clocks] eq [list $clock]} "chain $index on $clock alone ([dict keys $clocks])"
    check {$last ne "" && ![regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$last getName]]} \
      "chain $index does not end on a synchronizer's first stage ([expr {$last eq "" ? "" : [$last getName]}])"
  }
}
# Branch chains at the top: scan_in[6 b + c] and scan_out[6 b + c] reach
# chain c of branch b
proc reaches {net inst pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches [[$cell findITerm X] getNet] $inst $pin]} {
        return 1
      }
    }
  }
  return 0
}

proc driven_from {net inst pin} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    if {[$driver getInst] eq $inst && [[$driver getMTerm] getName] eq $pin} {
      return 1
    }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return 0
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
  return 0
}

if {$level eq "pimc_top"} {
  foreach name $branch_order b {0 1 2 3} {
    set inst [$block findInst $name]
    for {set c 0} {$c < 6} {incr c} {
      set index [expr {6 * $b + $c}]
      set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
      check {[reaches $in_net $inst "scan_in\[$c\]"] && [driven_from $out_net $inst "scan_out\[$c\]"]} \
        "chain $index is chain $c of $name"
    }
  }
}

set outside {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
check {[llength $outside] == 0} "every scan flip-flop in a chain ([llength $outside] outside)"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
