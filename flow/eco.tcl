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

# Give stronger drivers to the nets that still come near a limit
# The repair above plans its buffers on straight wires. A net from the
# distributor down to engine 0 or 1 crosses the SRAM rows of engines 1 and 2,
# which signal wires pass only through the narrow gaps between the SRAMs, so
# the router can take it round the rows through the channel instead: in run
# B22 the last repair round gave a buffer's net a span of 612 um that was
# routed in 3154 um, with 683 fF on a cell that takes 600 fF and a slew of
# 3.07 ns at its load, and each round of the same repair planned new buffers
# on straight wires again. Each round here reads the slew and capacitance of
# the pins on the extracted wires and gives the driver of each net that comes
# within a tenth of a limit the next stronger cell of its own kind, with the
# same pins. Every other cell is locked while the resized ones are legalized,
# so only these move, and only their nets are routed again. A resized cell
# can then move far where no site beside it is free. Clock nets, SRAMs, clock
# gates, nets driven by a port and cells that are the strongest of their kind
# are left as they are, and a layout that still breaks a limit after the last
# round stops the stage.

# Pins whose slack to a slew or capacitance limit is under a share of the limit
# The report lists the worst 5000 pins of each limit in order of slack, so
# every pin that breaks a limit comes first; a pin that keeps under a tenth
# of a large limit beyond those rows is not upsized, and the stage's limit
# check below still reads every pin. Every line of the report must be one of
# its known lines, or a note or warning that the session printed while
# timing it.
proc near_limit_pins {share} {
  set file $::env(RESULTS_DIR)/eco/limits.rpt
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $file
  set pins {}
  set rows 0
  set sections 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]
        || [regexp {^Pin +Limit +(Slew|Cap) +Slack$} $line]
        || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line]} {
      continue
    }
    if {$line eq "max slew" || $line eq "max capacitance"} {
      incr sections
      continue
    }
    if {![regexp {^(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack verdict]} {
      close $channel
      utl::error FLW 944 "eco: line not read in $file: $line"
    }
    incr rows
    if {$limit > 0 && $slack < $share * $limit} {
      dict set pins $pin 1
    }
  }
  close $channel
  if {$sections != 2 || $rows == 0} {
    utl::error FLW 945 "eco: $file has $sections of 2 limit sections and $rows rows"
  }
  return [dict keys $pins]
}

# The next stronger cell of a cell's kind: the same name with a larger drive
# number, not one that the flow may not use
proc stronger_cell {ref} {
  if {![regexp {^(.+)_([0-9]+)$} $ref -> kind size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib_cell [get_lib_cells -quiet */${kind}_*] {
    set name [get_name $lib_cell]
    if {![regexp {_([0-9]+)$} $name -> other] || "${kind}_$other" ne $name || $other <= $size} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Drivers to resize, as a dictionary of instance name and new cell
proc drivers_to_upsize {pins} {
  set plan {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 947 "eco: no pin $name of the limit report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} {
        continue
      }
      set stronger [stronger_cell [get_property $cell ref_name]]
      if {$stronger eq ""} {
        puts "eco: $name: driver [get_full_name $cell] ([get_property $cell ref_name]) has no stronger cell"
        continue
      }
      dict set plan [$inst getName] $stronger
    }
  }
  return $plan
}

# Resize the planned drivers and legalize them alone
proc upsize_drivers {plan} {
  set block [ord::get_db_block]
  dict for {name cell} $plan {
    set inst [$block findInst $name]
    set before [[$inst getMaster] getName]
    if {![replace_cell [sta::db_inst_to_sta $inst] $cell]} {
      utl::error FLW 948 "eco: $name could not be resized to $cell"
    }
    puts "eco: $name $before -> $cell"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $plan [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set upsize_round 0
while {[limit_headroom] < 0.1 && $upsize_round < 4} {
  set plan [drivers_to_upsize [near_limit_pins 0.1]]
  if {[dict size $plan] == 0} {
    puts "eco: least limit headroom [format %.3f [limit_headroom]], no driver to upsize"
    break
  }
  incr upsize_round
  incr round
  puts "eco: least limit headroom [format %.3f [limit_headroom]] after routing, upsizing round $upsize_round, [dict size $plan] drivers"
  report_check_types -max_slew -max_capacitance -violators
  note_cells
  remove_fillers
  global_route -start_incremental
  upsize_drivers $plan
  route_changed $round
  extract_routed $eco_dir/after.spef
}
if {[limit_headroom] < 0} {
  report_check_types -max_slew -max_capacitance -violators
  utl::error FLW 946 "eco: a slew or capacitance limit is still broken on the routed wires, least headroom [format %.3f [limit_headroom]]"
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
