# Session set-up common to the OpenROAD stages

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set report_dir $::env(REPORT_DIR)

# Slow and fast corners, macros included
proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(CELL_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::env(CELL_LIB_FAST)
  foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

# The functional constraints. A constraint that matches nothing stops the run.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FUNC)
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*STA-\d+.*(?:not found|no valid objects).*$} $messages]
  if {[llength $missing]} {
    error "constraints that match nothing in $::env(SDC_FUNC):\n[join $missing \n]"
  }
  source $::env(PLATFORM)/setRC.tcl
}

# Every endpoint has a check, else the run stops
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "timing setup is incomplete"
  }
}

proc open_stage {} {
  read_libraries
  read_db $::env(IN_DB)
  read_constraints
}

proc save_stage {} {
  write_db $::env(OUT_DB)
}
