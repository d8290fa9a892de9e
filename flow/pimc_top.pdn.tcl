source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).settings.tcl
open_stage

# Supply nets, the branches' own TopMetal1 pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# A pair of TopMetal1 straps falls in the west margin beside the strips, for
# the TX reference port buffers. TopMetal2 is chip power, and its horizontal
# straps are the block's supply pins across the whole die, branches included.
# They stay 4 um wide, below the 5 um at which the kit's TM2.bR asks for 5 um
# of space.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Branches
# Each branch's TopMetal1 straps are its supply pins, joined from the
# TopMetal2 straps that cross it.
set branch_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $branch_masters} {
    lappend branch_masters [$master getName]
  }
}
define_pdn_grid -name branch -macro -cells $branch_masters -halo {2.0 2.0} -grid_over_boundary
add_pdn_connect -grid branch -layers {TopMetal1 TopMetal2}

pdngen

# Every supply pin on its net, every net in one piece
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
