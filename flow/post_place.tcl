# Repair after placement

# Repair setup on the legal placement
# Global placement leaves the netlist alone, so that the cell area after it
# is the scan netlist's own. Timing is repaired here, on ideal clocks, and
# hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Report the worst slack
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format slack_only

# Keep the worst paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_place_ends.rpt
