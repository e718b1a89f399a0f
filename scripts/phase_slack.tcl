# Phase-update slack after placement

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
read_sdc $::env(SDC)

# Estimate the wires from the placement, with ideal clocks
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Report the worst slack into each group of phase registers
foreach {name pattern} {trellis *.u_trellis.r_phase* retracking *.u_traceback.rr_phase*} {
  set pins [get_pins -hierarchical $pattern/D]
  if {[llength $pins] == 0} {
    puts "phase_slack: no $name phase registers match $pattern"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins] 0]
  puts [format "phase_slack: %s %d registers, worst %.3f ns" $name [llength $pins] [get_property $path slack]]
}
