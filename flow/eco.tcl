# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# Extract the routed wires and read them back
# The wires are extracted from a DEF of the database by the open extractor
# with the kit's rules, as sign-off extracts them. The router's own
# extraction read 3 to 6% more capacitance, which made this stage repair
# paths that sign-off passes. Sign-off times the slow corner with the
# extracted capacitance scaled by 1.12 and the fast corner by 0.88, through
# the SPEF's capacitance unit. The same scaling is read here, because a net
# that passes at nominal capacitance can still break a slew limit at
# sign-off.
proc extract_routed {spef} {
  set def [file rootname $spef].def
  write_def $def
  exec env LEF_FILES=$::env(ECO_LEF_FILES) DEF=$def RCX_RULES=$::env(ECO_RCX_RULES) SPEF=$spef \
    {*}$::env(ECO_EXTRACTOR) >& [file rootname $spef]_extract.log
  file delete $def
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_spef [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $corner_spef
    if {[catch {exec grep -qx "\\*C_UNIT $scale PF" $corner_spef}]} {
      utl::error FLW 941 "eco: no capacitance unit of 1 PF to scale in $spef"
    }
    read_spef -corner $corner $corner_spef
  }
}

# Report the timing that the ECO starts from
extract_routed $eco_dir/before.spef
puts "eco: before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_before_paths.rpt

# Note every cell and where it stands
proc note_cells {} {
  array unset ::cells_before
  foreach inst [[ord::get_db_block] getInsts] {
    set ::cells_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Route again every net that touches a new, resized or moved cell
proc route_changed {round} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[info exists ::cells_before($name)] && $::cells_before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again in round $round"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  if {![design_is_routed]} {
    utl::error FLW 940 "eco: nets are left unrouted"
  }

  # Fill the rows again and connect the new cells' supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Give the least headroom to a slew or capacitance limit, as a share of it
proc limit_headroom {} {
  expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}
}

note_cells

# Repair setup and hold on the extracted wires
# Resized and added cells get estimated wires until they are routed again,
# and sign-off's extraction read run 14 about 0.05 ns worse than this one,
# so the repair aims 0.15 ns above zero.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair slew and capacitance on the extracted wires
# Routed nets between the distributor and the engine strips read up to a third
# above the estimate that the flow's repair saw, so the limits are repaired
# again here with the same margins.
puts "eco: limits before repair"
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing -setup -setup_margin 0.15 -repair_tns 100

# Take delay cells off the paths that still miss setup
# Hold repair can put a delay cell on a segment that a setup-critical path
# shares with a hold-critical one, where setup repair cannot take it back.
# Removing them lets the hold repair below buffer the hold-critical loads
# alone. A layout that setup repair closes skips this and is left unchanged.
set removed_delay_cells 0
if {[sta::worst_slack -max] < 0} {
  set delay_cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
        dict set delay_cells [get_full_name $cell] 1
      }
    }
  }
  puts "eco: setup still missed, [dict size $delay_cells] delay cells on the failing paths"
  if {[dict size $delay_cells] > 0} {
    remove_buffers {*}[dict keys $delay_cells]
    set removed_delay_cells 1
  }
}
repair_timing -hold -hold_margin 0.03

# Repair setup once more if the new hold cells broke it
if {$removed_delay_cells && [sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.15 -repair_tns 100
}
detailed_placement
check_placement -verbose

route_changed 1
extract_routed $eco_dir/after.spef

# Repair the limits again where the routed wires come near them
# A net that the router takes round an SRAM strip can come out far longer
# than its global route, and run B6 failed sign-off's slew limit on such a
# net. The metal fill adds capacitance after this stage, and took one net
# 3% over its limit in a trial of revision B, so every net keeps a tenth of
# each limit here. Each round repairs on the new extraction and routes the
# changed nets again, up to three rounds.
set round 1
while {[limit_headroom] < 0.1 && $round < 4} {
  incr round
  puts "eco: least limit headroom [format %.3f [limit_headroom]] after routing, repair round $round"
  report_check_types -max_slew -max_capacitance -violators
  note_cells
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  route_changed $round
  extract_routed $eco_dir/after.spef
}

# Report the timing that the ECO leaves
puts "eco: after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "eco: limits after repair, least headroom [format %.3f [limit_headroom]]"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_paths.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
