source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl

read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Branches by instance name, north to south
set branches {}
foreach name $branch_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no hardened branch $name"
  }
  lappend branches $inst
}
set branch_master [[lindex $branches 0] getMaster]
set branch_width [expr {[$branch_master getWidth] / double($dbu)}]
set branch_height [expr {[$branch_master getHeight] / double($dbu)}]

# Outline
# The die is fixed at 3:2, as derived in the plan's floorplan section. The
# strips stack from the south margin up, each channel at most 30 um, on the
# row grid, and the east column takes what the strips leave of its width.
set branch_y {}
set y [snap_up $margin_south $row_height]
foreach inst $branches {
  set branch_y [linsert $branch_y 0 $y]
  set y [snap_down [expr {$y + $branch_height + $channel}] $row_height]
}
if {[lindex $branch_y 0] + $branch_height + $margin_north > $die_height} {
  error [format "the strips need %.2f um of a %.2f um die" \
    [expr {[lindex $branch_y 0] + $branch_height + $margin_north}] $die_height]
}
set branch_x [snap_up $margin_west $site_width]
set column_x [expr {$branch_x + $branch_width}]
set column_width [expr {$die_width - $column_x}]
if {$column_width < $keepout_size + 100.0} {
  error [format "an east column of %.0f um leaves no corridor beside the keep-out" $column_width]
}
puts [format "Die %.2f x %.2f um, branches %.2f x %.2f um, east column %.2f um" \
  $die_width $die_height $branch_width $branch_height $column_width]

# The core leaves out the keep-out of the RF synthesizer PLL at the
# north-east corner, so that no row or rail lies under it.
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
# Its south edge is not on the row grid, so the core stops at the row
# below it.
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set core_keepout_y [snap_down $keepout_y $row_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_margin_y $core_x1 $core_keepout_y \
    $keepout_x $core_keepout_y $keepout_x $core_y1 $core_margin_x $core_y1]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Branch strips on the west side, each in R0
foreach inst $branches y $branch_y {
  place_macro -macro_name [$inst getName] -location [list $branch_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The channels between the strips and the margins above and below them stay
# plain. We take out their rows, and with them rails that no strap reaches.
cut_rows -halo_width_x 0.96 -halo_width_y [expr {$channel + 0.5}]

# Keep-out, blocked for placement and for routing on every layer
set keepout [list $keepout_x $keepout_y $die_width $die_height]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      {*}[lmap value $keepout {expr {round($value * $dbu)}}]
  }
}

# Pins
# The lanes come in on the north edge in the corridor west of the keep-out,
# each lane with its clock. The TX reference of each branch enters on the
# west edge beside its strip, the corrected RX leaves on the east edge below
# the keep-out, and the rest is on the south edge under the column, core_clk
# at its west side.
set lane_width [expr {($keepout_x - $column_x) / 4.0}]
foreach k {0 1 2 3} {
  set x [expr {$column_x + $k * $lane_width}]
  set_io_pin_constraint -pin_names [get_ports [list lane${k}_* lane_clk$k]] \
    -region [format "top:%.2f-%.2f" $x [expr {$x + $lane_width}]]
}
foreach k {0 1 2 3} y $branch_y {
  set_io_pin_constraint -pin_names [get_ports txref${k}_*] \
    -region [format "left:%.2f-%.2f" $y [expr {$y + $branch_height}]]
}
set east_top [expr {$die_height - $keepout_size - $margin_north}]
set east_band [expr {($east_top - $margin_south) / 4.0}]
foreach k {0 1 2 3} {
  set y [expr {$east_top - ($k + 1) * $east_band}]
  set_io_pin_constraint -pin_names [get_ports rxout${k}_*] \
    -region [format "right:%.2f-%.2f" $y [expr {$y + $east_band}]]
}
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "bottom:%.2f-%.2f" $column_x [expr {$column_x + 20.0}]]
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(lane\d_|lane_clk|txref|rxout|core_clk$)} $name]} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.2f-%.2f" [expr {$column_x + 20.0}] [expr {$die_width - $core_margin_x}]]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

report_design_area
save_stage
