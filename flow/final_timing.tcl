# Final timing report

# Report the extracted timing at both corners
# The final report has read the extracted parasitics by now.
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -setup
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold_paths.rpt
