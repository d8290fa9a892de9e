# Usage: OUT_DIR=build/flatsta sta -no_init -exit scripts/flat_timing/tables.tcl

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/flatsta"}]
set misses 0
set items 0

proc miss {label figure} {
  global misses
  puts [format "MISS  %-52s %s" $label $figure]
  incr misses
}

# Rows of one run, with the limits of that run in the first line
proc read_rows {name} {
  global out_dir
  set file $out_dir/rows/$name.txt
  if {![file exists $file]} {
    miss $name "no rows, the run stopped early"
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# reStructuredText simple table
proc write_table {file caption header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set border {}
  set pattern {}
  foreach width $widths {
    lappend border [string repeat = $width]
    lappend pattern %-${width}s
  }
  set border [join $border "  "]
  set pattern [join $pattern "  "]

  set channel [open $file w]
  puts $channel "$caption\n"
  puts $channel $border
  puts $channel [string trimright [format $pattern {*}$header]]
  puts $channel $border
  foreach row $rows {
    puts $channel [string trimright [format $pattern {*}$row]]
  }
  puts $channel $border
  close $channel
}

# Gray pointer buses, one row a bus over both corners
set figures [dict create]
set buses {}
foreach corner {slow fast} {
  set lines [read_rows gray_buses.$corner]
  foreach line $lines {
    if {[lindex $line 0] eq "limits"} {
      lassign $line - spread_limit delay_limit
      continue
    }
    lassign $line bus spread delay result
    if {$bus ni $buses} {
      lappend buses $bus
    }
    dict set figures $bus $corner [list $spread $delay $result]
  }
}

set rows {}
foreach bus $buses {
  set spreads {}
  set delays {}
  set result met
  foreach corner {slow fast} {
    lassign {- - missed} spread delay corner_result
    if {[dict exists $figures $bus $corner]} {
      lassign [dict get $figures $bus $corner] spread delay corner_result
    }
    if {$spread eq "-"} {
      set spread none
    }
    if {$delay eq "-"} {
      set delay none
    }
    lappend spreads $spread
    lappend delays $delay
    if {$corner_result ne "met"} {
      set result missed
    }
  }
  if {$result ne "met"} {
    miss $bus "spread $spreads ns, delay $delays ns at slow and fast"
  }
  lappend rows [concat [list $bus] $spreads $delays $result]
  incr items
}

if {[info exists spread_limit]} {
  write_table $out_dir/gray_buses.rst \
    "Gray pointer buses, timed flat across both levels. The specification's limits are $spread_limit ns on the spread of a bus's bit arrivals and $delay_limit ns on each bit's delay from launch to capture, at both corners." \
    {Bus {Spread, slow (ns)} {Spread, fast (ns)} {Worst delay, slow (ns)} {Worst delay, fast (ns)} Result} \
    $rows
  puts "note  [llength $rows] Gray buses in $out_dir/gray_buses.rst"
}

# Worst setup and hold path of each clock pair, by mode and corner
set rows {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach line [read_rows worst_paths.$mode.$corner] {
      if {[lindex $line 0] eq "limits"} {
        set floor [lindex $line 1]
        continue
      }
      lassign $line kind launch capture slack start end result
      lappend rows [list $mode $kind $launch $capture $corner $slack "``$start``" "``$end``" $result]
      incr items
      if {$result ne "met"} {
        miss "$kind/$mode/$corner $launch to $capture" "$slack ns at $end"
      }
    }
  }
}

# Sorted by mode, check, launch, capture and corner
# Each sort is stable, so the innermost key goes first. The reverse order
# puts setup ahead of hold and slow ahead of fast.
set rows [lsort -decreasing -index 4 $rows]
set rows [lsort -dictionary -index 3 $rows]
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -decreasing -index 1 $rows]
set rows [lsort -index 0 $rows]
if {[info exists floor]} {
  write_table $out_dir/worst_paths.rst \
    "Worst setup and hold path of each launching and capturing clock pair, timed flat across both levels against a slack floor of $floor ns. Launch or Capture reads none where a path has no clock at that end." \
    {Mode Check Launch Capture Corner {Slack (ns)} {Start point} {End point} Result} \
    $rows
  puts "note  [llength $rows] clock pair paths in $out_dir/worst_paths.rst"
}

puts "flat timing tables: $items items, $misses missed"
exit [expr {$misses > 0}]
