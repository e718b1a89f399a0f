# Final timing report

# Read the extraction at sign-off's corner scaling
# The final report has read the extracted parasitics at nominal capacitance.
# Sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, and so do these figures.
set final_spef $::env(RESULTS_DIR)/6_final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set corner_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $final_spef > $corner_spef
  if {[catch {exec grep -qx "\\*C_UNIT $scale PF" $corner_spef}]} {
    utl::error FLW 942 "final: no capacitance unit of 1 PF to scale in $final_spef"
  }
  read_spef -corner $corner $corner_spef
}

# Report the extracted timing and limits at both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -setup
puts "final: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold_paths.rpt
