source $::env(FLOW_DIR)/open.tcl
read_db $::env(IN_DB)

# Abstract with pins, supply straps and blockages
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# Antenna values of the cells and macros inside, pin by pin
# The abstract carries no antenna values of its own, so the router and the
# antenna checks of the level above would see no gate behind a pin. We read
# the values of every master that the level uses from its LEF.
proc value_of {values args} {
  expr {[dict exists $values {*}$args] ? [dict get $values {*}$args] : 0.0}
}
proc read_antenna_values {lef_files} {
  set values {}
  foreach lef $lef_files {
    set macro ""
    set pin ""
    set file [open $lef]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
        dict set values $macro $pin $kind [expr {[value_of $values $macro $pin $kind] + $area}]
      }
    }
    close $file
  }
  return $values
}
set antenna_values [read_antenna_values [list $::env(CELL_LEF) {*}$::env(MACRO_LEFS)]]

# Gate area that each pin reaches, and the diffusion of its drivers and
# diodes, on the layer that the pin is drawn on
set block [ord::get_db_block]
set pin_values {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set gate [expr {$gate + [value_of $antenna_values $master $pin GATE]}]
    set diffusion [expr {$diffusion + [value_of $antenna_values $master $pin DIFF]}]
  }
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  dict set pin_values [$bterm getName] [list $gate $diffusion $layer]
}

# Values into the abstract, ahead of each pin's first port
set file [open $::env(OUT_LEF)]
set lines [split [read $file] "\n"]
close $file
set written {}
set pin ""
set gate_pins 0
set diffusion_pins 0
# Keep-outs, which the level leaves free on every layer, come out of the
# obstructions, so that the chip can place into them. A keep-out at a corner
# of an obstruction splits it in two.
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
proc same {a b} {
  expr {abs($a - $b) < 0.001}
}
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] && $pin eq ""} {
    set split 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {[same $kx1 $x1] && [same $ky1 $y1] && $kx0 > $x0 && $ky0 > $y0} {
        lappend written "${indent}RECT  $x0 $y0 $x1 $ky0 ;" "${indent}RECT  $x0 $ky0 $kx0 $y1 ;"
        set split 1
        break
      }
    }
    if {$split} continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^(\s*)PORT\s*$} $line -> indent]} {
    if {[dict exists $pin_values $pin]} {
      lassign [dict get $pin_values $pin] gate diffusion layer
      if {$gate > 0} {
        lappend written "${indent}ANTENNAMODEL OXIDE1 ;"
        lappend written [format "%sANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $layer]
        incr gate_pins
      }
      if {$diffusion > 0} {
        lappend written [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diffusion $layer]
        incr diffusion_pins
      }
    }
    set pin ""
  }
  lappend written $line
}
set file [open $::env(OUT_LEF) w]
puts -nonewline $file [join $written "\n"]
close $file
puts "abstract: antenna gate area on $gate_pins pins, diffusion area on $diffusion_pins pins of [dict size $pin_values]"
