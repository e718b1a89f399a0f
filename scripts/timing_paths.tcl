# Worst paths to chosen endpoints under one set of timing inputs
#
# One session: a corner's Liberty, a layout database, one parasitics file and
# one mode's constraints, with propagated clocks. With ENDPOINTS empty it
# first writes the ten worst endpoints of the check to WORST_OUT; then it
# writes the worst path to each listed endpoint to OUT as a JSON list.
# scripts/compare_final_timing.py runs it for each set of inputs that it
# compares.
#
# Environment: LIB_FILES, DATABASE, SPEF, SDC, SDC_KIND (flow: read_sdc of a
# written SDC; committed: sourced from PROJECT_ROOT after the tree),
# PATH_DELAY (max or min), ENDPOINTS, WORST_OUT, OUT, THROUGH (optional). With CORNER set, the
# session holds the slow and fast corners as the router's final report did,
# from SLOW_LIB_FILES, FAST_LIB_FILES, SLOW_SPEF and FAST_SPEF, and times
# CORNER.

proc read_parasitics {} {
  if {[info exists ::env(CORNER)]} {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
  } else {
    read_spef $::env(SPEF)
  }
}
set corner_args {}
if {[info exists ::env(CORNER)]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  set corner_args [list -corner $::env(CORNER)]
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
read_parasitics
if {$::env(SDC_KIND) eq "flow"} {
  read_sdc $::env(SDC)
} elseif {$::env(SDC_KIND) eq "committed"} {
  set ::clock_tree_built 1
  cd $::env(PROJECT_ROOT)
  source $::env(SDC)
} else {
  error "timing_paths: SDC_KIND is '$::env(SDC_KIND)', not flow or committed"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics

set delay $::env(PATH_DELAY)
set endpoints $::env(ENDPOINTS)
if {$endpoints eq ""} {
  set ends {}
  foreach end [sta::find_timing_paths {*}$corner_args -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [$end slack] [get_full_name [$end pin]]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 9]
  if {[llength $ends] != 10} {
    error "timing_paths: [llength $ends] endpoints, not ten"
  }
  set writer [open $::env(WORST_OUT) w]
  foreach end $ends {
    puts $writer [lindex $end 1]
  }
  close $writer
  set endpoints $::env(WORST_OUT)
}

# With THROUGH set, the path to each endpoint is the one through the pin on
# the same line of that file, so that other inputs time the same path.
set throughs {}
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  set reader [open $::env(THROUGH)]
  set throughs [split [string trim [read $reader]] "\n"]
  close $reader
}

set reader [open $endpoints]
set names [split [string trim [read $reader]] "\n"]
close $reader
set reports {}
set index 0
foreach name $names {
  set through_args {}
  if {[llength $throughs]} {
    set through_args [list -through [sta::get_port_pin_error pin [lindex $throughs $index]]]
  }
  incr index
  sta::redirect_string_begin
  report_checks {*}$corner_args -path_delay $delay {*}$through_args -to [sta::get_port_pin_error pin $name] \
    -format json -digits 6
  set text [string trim [sta::redirect_string_end]]
  if {![regexp {^\{"checks": \[(.*)\]\s*\}$} $text -> body] || [string trim $body] eq ""} {
    error "timing_paths: no path to $name"
  }
  lappend reports [string trim $body]
}
set writer [open $::env(OUT) w]
puts $writer "\[[join $reports ,\n]\]"
close $writer
puts "timing_paths: [llength $reports] paths to $::env(OUT)"
