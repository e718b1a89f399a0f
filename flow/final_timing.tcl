# Final timing report of one mode at one corner
#
# The finished layout is timed as sign-off times it: one session for each
# mode and corner, the cell and SRAM Liberty of that corner alone, the final
# extraction with the corner's capacitance scaling, the committed constraints
# sourced from the project's root after the tree, and propagated clocks. The
# parasitics are read before the constraints, so that the port budgets'
# reference pins are chosen on the extracted clock tree, and again after them,
# because a load set after reading them is timed wrongly until they are read
# again.
#
# It also writes the mode's hand-off constraints for this corner: the
# committed file with the clock arrival helper's result written in, so that
# any timing tool reads them with the hand-off folder and the kit alone.

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report_dir $::env(TIMING_REPORT_DIR)
file mkdir $report_dir

foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
set sdc_file $::env(TIMING_SDC)
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(TIMING_SPEF)

# Worst slack and ten worst endpoints of each check
set summary [open $report_dir/${mode}_${corner}.txt w]
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total 0.0
  set failing 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary "worst $check [ns $worst] tns [ns $total] failing $failing"
  set rank 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    puts $summary "end $check $rank [ns [$end slack]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 4 > $report_dir/${mode}_${corner}_$check.rpt
}
puts $summary "slew_misses [sta::max_slew_violation_count] capacitance_misses [sta::max_capacitance_violation_count]"
close $summary
puts "final timing: $mode at $corner"
puts [exec cat $report_dir/${mode}_${corner}.txt]

# Hand-off constraints
# The arrival helper's words become a literal list with the chosen register's
# clock pin, and the tree's propagated clocks become unconditional. Any other
# line that reads a file or a variable outside the SDC stops the report.
set reader [open $sdc_file]
set text [read $reader]
close $reader
set tree_block {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
if {[string first $tree_block $text] < 0} {
  utl::error FLW 960 "final timing: $sdc_file no longer sets propagated clocks under clock_tree_built"
}
set text [string map [list $tree_block "set_propagated_clock \[all_clocks\]"] $text]
set lines {}
set helpers 0
foreach line [split $text "\n"] {
  if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
    lappend lines "# The port budgets count from the mean clock arrival at the registers. Each"
    lappend lines "# reference pin below is the clock pin of the register nearest that mean at"
    lappend lines "# the $corner corner in this layout."
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
      utl::error FLW 961 "final timing: at_mean_arrival $clock gave '$words', not a clock and a reference pin"
    }
    set pin [get_full_name [lindex $words 3]]
    lappend lines "set $variable \[list -clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]\]"
    incr helpers
    continue
  }
  lappend lines $line
}
set handoff [join $lines "\n"]
foreach word {source at_mean_arrival clock_tree_built ::env /opt/} {
  if {[string first $word $handoff] >= 0} {
    utl::error FLW 962 "final timing: the hand-off constraints of $sdc_file still hold '$word'"
  }
}
if {$helpers == 0} {
  utl::error FLW 963 "final timing: no at_mean_arrival line in $sdc_file"
}
set writer [open $::env(HANDOFF_SDC) w]
puts $writer "# rsse $mode mode at the $corner corner, written from $sdc_file by the final"
puts $writer "# timing report of this layout"
puts -nonewline $writer $handoff
close $writer
puts "final timing: wrote $::env(HANDOFF_SDC) with $helpers reference pins"
