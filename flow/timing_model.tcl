source $::env(FLOW_DIR)/open.tcl

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $::env(CORNER)
define_corners $corner
read_liberty $::env(CELL_LIB_[string toupper $corner])
foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Functional constraints without the port drivers, which write_timing_model
# would count into every arc
set views_dir [file dirname $::env(OUT_LIB)]
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $views_dir/$design.$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $views_dir/$design.$corner.sdc
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB)
