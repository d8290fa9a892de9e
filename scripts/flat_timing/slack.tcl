# Usage: CORNER=slow MODE=func TOP_NETLIST=top.v BRANCH_NETLIST=branch.v TOP_PARASITICS=dir BRANCH_PARASITICS=dir sta -no_init -exit scripts/flat_timing/slack.tcl

source scripts/flat_timing/open.tcl
set floor [limit SLACK_NS 0.0]

# Every endpoint constrained, flat
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
set setup_lines 0
if {$setup_report ne ""} {
  puts $setup_report
  set setup_lines [llength [split $setup_report \n]]
}
check {$setup_lines == 0} "check_setup/$mode/$corner clean" "$setup_lines report lines" "0"

# Setup and hold
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  check {$worst * 1e9 >= $floor} "$kind/$mode/$corner" "WNS [ns $worst] ns, TNS [ns $total] ns" "$floor ns"

  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    if {[get_property $path slack] >= $floor} break
    puts [format "      %9.3f ns  %s  from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  report_checks -path_delay $side -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $out_dir/$kind.$mode.$corner.rpt
}

# Worst path of each launching and capturing clock pair
# Each pair gets a path group of its own, made after the reports above so
# that those keep the sign-off's grouping. A path with no clock at one end
# stays in a default group and is listed with "none" for that clock.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    group_path -name "[get_name $launch]/[get_name $capture]" -from $launch -to $capture
  }
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

set worst [dict create]
foreach {kind side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set key [list $kind [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    if {[dict exists $worst $key]} continue
    set slack [format %.3f [get_property $path slack]]
    set result [expr {$slack >= $floor ? "met" : "missed"}]
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $result]
  }
}

file mkdir $out_dir/rows
set channel [open $out_dir/rows/worst_paths.$mode.$corner.txt w]
puts $channel [list limits $floor]
dict for {key path} $worst {
  puts $channel [concat $key $path]
}
close $channel

summary "flat slack, $mode mode, $corner corner"
