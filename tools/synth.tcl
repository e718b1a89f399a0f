# rsse synthesis

lassign $argv out_dir engines sdc
set sources [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
puts "synth: rsse with ENGINES=$engines from [llength $sources] sources into $out_dir"

# Read the slow corner, macros last
# The cells come from the kit folder's Liberty, the slower of its two
# revisions.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Bar the cells that the platform bars
# The instantiated sg13g2_slgcp_1 clock gates stay; the bar only keeps new
# logic off the cell.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read wires and cell sizes of the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# Set the build rules
# Registers keep their names and stored polarity, so that equivalence and the
# sign-off's register checks can pair them with the RTL.
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep the units apart for per-unit counts
# Their cells keep the unit's instance path in the flat netlist, where the
# floorplan can find them.
set units {rsse_prefilter rsse_distributor rsse_engine rsse_trellis rsse_traceback rsse_merge rsse_ring}
set_keep_hierarchy $units

# Read the design
read_rtl -top rsse -parameter ENGINES=$engines $sources
link_design

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Reserve the phase-update margin
# Synthesis otherwise spends every spare picosecond on area. The stages that
# close the trellis and re-tracking phase updates are bounded 2.2 ns inside
# the clock, because placement takes back about 1 ns of what synthesis keeps
# and revision B's frequency term needs 1.0 ns of placed slack there. Bounds
# of 6.8 and 6.4 ns left only 0.75 and 0.90 ns after placement. This bound
# exists in synthesis only.
set_max_delay 5.8 -to [get_cells -hierarchical {r_phase* rr_phase*}]

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] instantiated clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the netlist
write_netlist -flat -paths $out_dir/rsse.v
puts "synth: wrote $out_dir/rsse.v"

# Report results and cells
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells_by_module.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_memories > $out_dir/synth_memories.rpt

# Count cells by kind
set counts [dict create all 0 buffer 0 tie 0 inverter 0 flop 0 latch 0 clock_gate 0 macro 0]
set areas [dict create all 0.0 buffer 0.0 tie 0.0 macro 0.0]
set unit_cells [dict create]
set unit_logic [dict create]
set unit_area_nm2 [dict create]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
    set kind ""
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[string match sg13g2_tie* $ref]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } elseif {$ref eq "sg13g2_slgcp_1"} {
        set kind clock_gate
    } elseif {[regexp {^sg13g2_s?df} $ref]} {
        set kind flop
    } elseif {[regexp {^sg13g2_dl[hl]} $ref]} {
        set kind latch
    }
    if {$kind ne ""} {
        dict incr counts $kind
        if {[dict exists $areas $kind]} {
            dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        }
    }
    set name [get_full_name $cell]
    set place [expr {[string first / $name] < 0 ? "(top)" : [string range $name 0 [expr {[string last / $name] - 1}]]}]
    dict incr unit_cells $place
    if {$kind ni {buffer tie macro}} {
        dict incr unit_logic $place
        dict incr unit_area_nm2 $place [expr {round($area * 1e6)}]
    }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie] - [dict get $counts macro]}]
set logic_area [expr {[dict get $areas all] - [dict get $areas buffer] - [dict get $areas tie] - [dict get $areas macro]}]
set cell_area [expr {[dict get $areas all] - [dict get $areas macro]}]

# Write the counts
set report [open $out_dir/synth_counts.rpt w]
puts $report [format "%-36s %10s %14s" "Kind" "Cells" "Area (um2)"]
puts $report [format "%-36s %10d %14.0f" "Standard cells and macros" [dict get $counts all] [dict get $areas all]]
puts $report [format "%-36s %10d %14.0f" "Standard cells" [expr {[dict get $counts all] - [dict get $counts macro]}] $cell_area]
puts $report [format "%-36s %10d %14.0f" "Logic cells (no buffers, ties)" $logic $logic_area]
puts $report [format "%-36s %10d %14.0f" "Buffers" [dict get $counts buffer] [dict get $areas buffer]]
puts $report [format "%-36s %10d %14.0f" "Tie cells" [dict get $counts tie] [dict get $areas tie]]
puts $report [format "%-36s %10d" "Inverters" [dict get $counts inverter]]
puts $report [format "%-36s %10d" "Flip-flops" [dict get $counts flop]]
puts $report [format "%-36s %10d" "Latches" [dict get $counts latch]]
puts $report [format "%-36s %10d" "Clock gates" [dict get $counts clock_gate]]
puts $report [format "%-36s %10d %14.0f" "SRAM macros" [dict get $counts macro] [dict get $areas macro]]
close $report

# Count cells by kept unit instance, each without the units inside it
set report [open $out_dir/synth_units.rpt w]
puts $report [format "%-48s %10s %10s %14s" "Instance" "Cells" "Logic" "Logic (um2)"]
foreach place [lsort [dict keys $unit_cells]] {
    set logic_cells 0
    set logic_area 0.0
    if {[dict exists $unit_logic $place]} {
        set logic_cells [dict get $unit_logic $place]
        set logic_area [expr {[dict get $unit_area_nm2 $place] * 1e-6}]
    }
    puts $report [format "%-48s %10d %10d %14.0f" $place [dict get $unit_cells $place] $logic_cells $logic_area]
}
close $report
puts "synth: $logic logic cells, [dict get $counts all] cells in all, [dict get $counts flop] flip-flops"

# Report timing at the slow corner
report_checks -group_path_count 40 -format end > $out_dir/synth_timing.rpt
report_checks -group_path_count 5 >> $out_dir/synth_timing.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
puts "synth: worst setup slack [worst_slack -max]"

# Group the failing endpoints by register, with bit and engine indices folded
set failing [dict create]
set worst_pin [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack >= 0.0} continue
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} group
    regsub {\$_[A-Z0-9_]+_/} $group {/} group
    if {![dict exists $failing $group]} {
        dict set failing $group [list 1 $slack]
        dict set worst_pin $group $pin
    } else {
        lassign [dict get $failing $group] count worst
        if {$slack < $worst} {
            set worst $slack
            dict set worst_pin $group $pin
        }
        dict set failing $group [list [incr count] $worst]
    }
}

# Write the groups, worst first, then the worst path of each
set report [open $out_dir/synth_failing.rpt w]
puts $report [format "%-90s %8s %10s" "Endpoint group" "Count" "Worst (ns)"]
foreach {group figures} [lsort -stride 2 -index {1 1} -real $failing] {
    puts $report [format "%-90s %8d %10.3f" $group {*}$figures]
}
puts $report ""
close $report
foreach {group figures} [lsort -stride 2 -index {1 1} -real $failing] {
    report_checks -to [dict get $worst_pin $group] -format end >> $out_dir/synth_failing.rpt
}
puts "synth: [dict size $failing] groups of failing endpoints in synth_failing.rpt"
