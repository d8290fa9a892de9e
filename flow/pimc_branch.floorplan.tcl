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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with scan flip-flops
# Scan replacement comes after the floorplan, so each plain flip-flop counts
# with the area of its scan twin.
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# SRAMs by wrapper instance, west to east
set srams {}
set sram_row_width 0.0
foreach wrapper $sram_order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] SRAM macros under $wrapper"
  }
  lappend srams [lindex $found 0]
  set sram_row_width [expr {$sram_row_width + [[[lindex $found 0] getMaster] getWidth] / double($dbu)}]
}
set sram_row_width [expr {$sram_row_width + $sram_gap * ([llength $srams] - 1)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# Outline
# The outline is fixed, as derived in the plan's floorplan section, so that
# neither a synthesis setting nor an ECO moves the branch or the top with
# it. The cell area is only reported here against the 52% target.
set row_height 3.78
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {$core_width < $sram_row_width + 200.0} {
  error "a strip of [format %.0f $core_width] um leaves no room beside the SRAM row"
}
puts [format "Cell area with scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, start utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM row along the north edge
# R0 puts the SRAM pins on their south edge, facing the logic. Each SRAM sits
# on a row boundary, so the rows below it stay whole.
set sram_rows [expr {floor(($core_height - $sram_height) / $row_height)}]
set sram_y [expr {$core_margin_y + $sram_rows * $row_height}]
set sram_x $core_margin_x
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0
  $inst setPlacementStatus FIRM
  set sram_x [expr {$sram_x + [[$inst getMaster] getWidth] / double($dbu) + $sram_gap}]
}
# The gaps between SRAMs are too narrow for a supply strap, so they get no rows.
cut_rows -halo_width_x $sram_gap -halo_width_y $sram_halo

# Pins
# The TX reference enters on the west edge beside the delay line, below the
# SRAM row. Every other pin faces the top column on the east edge, the lane
# in the northern third, where its corridor comes down.
set logic_top [expr {$sram_y - $sram_halo}]
set_io_pin_constraint -pin_names [get_ports $west_pins] \
  -region [format "left:%.2f-%.2f" $core_margin_y $logic_top]
set_io_pin_constraint -pin_names [get_ports $lane_pins] \
  -region [format "right:%.2f-%.2f" [expr {$die_height * 0.65}] [expr {$die_height - $core_margin_y}]]
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match $west_pins $name] && ![string match $lane_pins $name]} {
    lappend east_pins $port
  }
}
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.2f-%.2f" $core_margin_y [expr {$die_height * 0.65}]]
place_pins -hor_layers $pin_layer -ver_layers Metal2

# Floorplan report
report_design_area
save_stage
