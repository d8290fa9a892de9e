source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
open_stage
check_constrained

set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so scan_en and
# scan_mode get theirs by hand, beside their pins. A level may give its
# inputs a larger buffer: a partition's input gate carries the antenna of
# the top's wire to its pin as well as its own, and sg13g2_buf_8 has four
# times the gate area of sg13g2_buf_1, so a quarter of the ratio.
if {[info exists input_port_buffer]} {
  buffer_ports -inputs -buffer_cell $input_port_buffer
  buffer_ports -outputs
} else {
  buffer_ports -inputs -outputs
}
foreach port {scan_en scan_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -location $location -buffer_name ${port}_buffer
}

# Placement again with the scan nets and port buffers, by timing
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Port buffers at their pins
# A partition's Liberty view gives each input pin the load of its net, so
# the buffer goes beside the pin and the wire to the loads hangs behind it,
# where repair_design buffers it. An output buffer goes beside its pin too,
# so that the top's load sees a short wire. Placement put them near their
# loads instead; detailed placement makes them legal.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "port buffers: $count placed beside their pins"
}
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  place_port_buffers
}

# Placement's own buffers
# Timing-driven global placement keeps the buffers that its repair_design
# put in (place*), for wires as long as they were at that moment. At the top
# they came to sit on the LMS updater's multiplier rows, each driving 10 to
# 20 fF once the cells had moved, about 1 ns of a path 0.6 ns over. The top
# takes them out, and repair_design below buffers again where the placed
# wires need it.
if {[info exists remove_placement_buffers] && $remove_placement_buffers} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match place* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  puts "placement buffers: [llength $names] removed"
}

# Slew, capacitance and fanout
# repair_design passes over nets held by case analysis, which would leave
# the scan enable tree unbuffered, so it runs with scan_en and scan_mode free.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup, at both corners
# Rebuffering strings chains of buf_1 cells along a path that it then can't
# mend, so we repair by sizing, pin swaps and cloning only. Hold waits for the
# clock tree.
repair_timing -setup -skip_buffering -skip_last_gasp

# Ties
# Every flip-flop of the kit has a reset pin, and with synchronous resets
# each one is tied high. repair_design leaves constant nets alone, and
# repair_tie_fanout would give each of some 5,000 loads its own tie cell, so
# we hand each tie cell the nearest loads up to the kit's fanout limit of 8.
proc share_ties {master_name port_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tile [expr {40 * [$block getDbUnitsPerMicron]}]
  set loads {}
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port_name] getNet]
    lappend old_ties $inst
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      error "tie [$inst getName] drives a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
  }

  # Loads by 40 um tile, then in groups of eight along each tile
  set tiles {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $x $y $iterm]
  }
  foreach inst $old_ties {
    set net [[$inst findITerm $port_name] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set count 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set group [lrange $members $first [expr {$first + 7}]]
      set tie [odb::dbInst_create $block $master "${master_name}_shared_$count"]
      set net [odb::dbNet_create $block "${master_name}_shared_net_$count"]
      [$tie findITerm $port_name] connect $net
      set x 0
      set y 0
      foreach member $group {
        lassign $member load_x load_y iterm
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr count
    }
  }
  puts "$master_name: [llength $loads] loads on $count tie cells"
}

share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage
