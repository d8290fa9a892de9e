source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $::env(CORNER)
define_corners $corner
read_liberty $::env(CELL_LIB_[string toupper $corner])
foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set views_dir [file dirname $::env(OUT_LIB)]

# Parasitics
# A routed level is extracted at the corner's RC, and its SPEF is one of the
# views. The extraction stays in the database until the SPEF is read back:
# without that the model has no wire in it, neither the clock tree's (whose
# latency then came out 0.5 ns short at the slow corner) nor the wire behind
# each input pin. A placed level is estimated from placement.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
  lassign [dict get $extraction_rc $corner] resistance capacitance
  extract_parasitics -ext_model_file $extraction_rules
  adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
  write_spef $views_dir/$design.$corner.spef
  read_spef $views_dir/$design.$corner.spef
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# Functional constraints without the port drivers, which write_timing_model
# would count into every arc
# The arcs are tables of output load only, made at the edge that the
# constraints give each clock port: with none, an ideal one. Where a level
# sets view_clock_transition, its clock ports get the slew that the level
# above delivers to them at each corner, so that the view's clock-to-output
# and its setup and hold arcs hold at that edge.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $views_dir/$design.$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
if {[info exists view_clock_transition]} {
  puts $sdc_out "# Clock edges that the level above delivers at the $corner corner"
  puts $sdc_out "set_input_transition [dict get $view_clock_transition $corner] \[get_ports {$view_clock_ports}\]"
}
close $sdc_in
close $sdc_out
read_sdc $views_dir/$design.$corner.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  report_clock_min_period
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB)
