# Usage: CORNER=slow TOP_NETLIST=top.v BRANCH_NETLIST=branch.v TOP_PARASITICS=dir BRANCH_PARASITICS=dir sta -no_init -exit scripts/flat_timing/gray_bus.tcl

source scripts/flat_timing/open.tcl
set delay_limit [limit GRAY_DELAY_NS 5.0]
set spread_limit [limit GRAY_SPREAD_NS 1.5]

# Each branch's two pointer buses, found by their synchronizers' first stage
# The delay is the data arrival that STA reports under the crossing's
# set_max_delay -ignore_clock_latency, so it counts from the launching
# register's clock pin. The spread takes the arrivals from the clock edge at
# its source instead, so skew between the launching registers is in it. We
# compare late arrivals with late ones and early with early, since a late
# arrival against an early one would count the derate on the common clock
# path twice.
set rows {}
foreach branch $branches {
  foreach bus {write_gray read_gray} {
    set label "$branch $bus"
    set misses_before $misses
    set late {}
    set early {}
    set bits {}
    set delays {}
    set spread "-"
    foreach cell [get_cells -quiet $branch/u_elastic_buffer.g_${bus}_sync*.u_sync.meta*] {
      set name [get_full_name $cell]
      if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
      if {![regexp "^$branch/u_elastic_buffer\\.g_${bus}_sync\\\[(\\d+)\\\]\\.u_sync\\.meta" $name -> bit]} continue
      lappend bits $bit
      set capture [get_pins $name/D]
      set path [find_timing_paths -to $capture -path_delay max]
      if {$path eq "" || ![$path is_path_delay]} {
        check 0 "$label\[$bit\] delay" "no set_max_delay path to [get_full_name $capture]" "$delay_limit ns"
        continue
      }
      set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      if {![regexp "^$branch/u_elastic_buffer\\.$bus\\\[$bit\\\]" $launch]} {
        check 0 "$label\[$bit\] delay" "launched by $launch" "$delay_limit ns"
        continue
      }
      set delay [ns [$path data_arrival_time]]
      check {$delay <= $delay_limit} "$label\[$bit\] delay" "$delay ns" "$delay_limit ns"
      lappend delays $delay
      lappend late [expr {max([get_property $capture arrival_max_rise], [get_property $capture arrival_max_fall])}]
      lappend early [expr {min([get_property $capture arrival_min_rise], [get_property $capture arrival_min_fall])}]
    }
    if {[lsort -integer $bits] ne {0 1 2 3 4} || [llength $late] != 5} {
      check 0 "$label spread" "[llength $late] of 5 bits timed, bits {[lsort -integer $bits]} found" "$spread_limit ns"
    } else {
      set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
      set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
      set spread [format %.3f [expr {max($late_spread, $early_spread)}]]
      check {$spread <= $spread_limit} "$label spread" "$spread ns" "$spread_limit ns"
    }

    # A bus with a bit missing has no worst delay
    set worst_delay "-"
    if {[llength $delays] == 5} {
      set worst_delay [format %.3f [tcl::mathfunc::max {*}$delays]]
    }
    set result [expr {$misses == $misses_before ? "met" : "missed"}]
    lappend rows [list $label $spread $worst_delay $result]
  }
}

# One row a bus for the table across corners
file mkdir $out_dir/rows
set channel [open $out_dir/rows/gray_buses.$corner.txt w]
puts $channel [list limits $spread_limit $delay_limit]
foreach row $rows {
  puts $channel $row
}
close $channel

summary "Gray pointer buses, $corner corner"
