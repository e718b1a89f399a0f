# Repair after the clock tree

# Read the constraints again behind the tree
# Port delays count from the mean clock arrival at the registers, which the
# constraints can only compute once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
