# Floorplan and scan check

set failed_items {}

proc report_item {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failed_items $name
  }
}

# Stop on an unusable input
proc stop {} {
  puts "check_floorplan: stopped, [llength $::failed_items] item(s) failed"
  exit 1
}

# Report the outcome
# End with status 3 when utilization alone failed. It is a listed miss of the
# frozen outline, and CI and make signoff judge it apart from the other items.
proc finish {} {
  set others [lsearch -all -inline -exact -not $::failed_items utilization]
  if {[llength $::failed_items] == 0} {
    puts "check_floorplan: all items passed"
    exit 0
  }
  if {[llength $others] == 0} {
    puts "check_floorplan: utilization failed, every other item passed"
    exit 3
  }
  puts "check_floorplan: [llength $::failed_items] item(s) failed, [llength $others] of them other than utilization"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc box_list {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Read the inputs
foreach name {PLACED_DEF GLOBAL_PLACEMENT_DEF FLOW_CONFIG LEF_FILES REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report_item inputs 0 "$name is not set"
    stop
  }
}
foreach path [concat $::env(PLACED_DEF) $::env(GLOBAL_PLACEMENT_DEF) $::env(FLOW_CONFIG) $::env(LEF_FILES)] {
  if {![file readable $path]} {
    report_item inputs 0 "$path cannot be read"
    stop
  }
}

set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
# A setting given to make on its command line reaches the flow as an
# environment variable and wins over the file, here as in the flow.
foreach name {CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set settings $name $::env($name)
  }
}
foreach name {CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    report_item settings 0 "$name is not in $::env(FLOW_CONFIG)"
    stop
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: $::env(PLACED_DEF), revision $::env(REVISION)"

set die [box_list [$block getDieArea]]
set core [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]

# Find the notch
# It is the hard placement blockage in the die's north-east corner. Its
# routing obstructions may stand up to 0.5 um inside it, on every layer.
set notch {}
foreach blockage [$block getBlockages] {
  set box [box_list [$blockage getBBox]]
  if {![$blockage isSoft] && [lindex $box 2] == [lindex $die 2] && [lindex $box 3] == [lindex $die 3]} {
    set notch $box
  }
}
if {$notch eq {}} {
  report_item notch 0 "no hard placement blockage covers the die's north-east corner"
  stop
}
lassign $notch notch_x notch_y
set notch_width [expr {[lindex $die 2] - $notch_x}]
set notch_height [expr {[lindex $die 3] - $notch_y}]

set routing_layers [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set inset_limit [expr {round(0.5 * $dbu)}]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  lassign [box_list [$obstruction getBBox]] x0 y0 x1 y1
  if {$x0 >= $notch_x && $y0 >= $notch_y && $x0 - $notch_x <= $inset_limit && $y0 - $notch_y <= $inset_limit
      && $x1 == [lindex $die 2] && $y1 == [lindex $die 3]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers [lmap layer $routing_layers {
  expr {$layer in $blocked_layers ? [continue] : $layer}}]
report_item notch_routing [expr {[llength $open_layers] == 0}] [format \
  "%.2f x %.2f um at (%.2f, %.2f), blocked on %d of %d routing layers%s" \
  [microns $notch_width] [microns $notch_height] [microns $notch_x] [microns $notch_y] \
  [llength [lsort -unique $blocked_layers]] [llength $routing_layers] \
  [expr {[llength $open_layers] ? ", open on $open_layers" : ""}]]

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $notch]} {
    incr rows_inside
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[overlaps [box_list [$inst getBBox]] $notch]} {
    incr cells_inside
  }
}
report_item notch_placement [expr {$rows_inside == 0 && $cells_inside == 0}] \
  "hard blockage, $rows_inside rows and $cells_inside instances inside"

set die_area [expr {double([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
set l_area [expr {($die_area - double($notch_width) * $notch_height) / $dbu / $dbu / 1e6}]
report_item outline_area [expr {$l_area <= 7.0}] [format "L of %.3f mm2 in a %.2f x %.2f mm die, limit 7 mm2" \
  $l_area [expr {[microns [lindex $die 2]] / 1000}] [expr {[microns [lindex $die 3]] / 1000}]]

# Collect the macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [overlap_area [box_list [$inst getBBox]] [box_list [$inst getBBox]]]}]
  }
}
report_item macro_count [expr {[llength $macros] == 18}] "[llength $macros] SRAMs, 18 expected"

# Measure the utilization
# Standard cells after global placement of the scan netlist, over the L's
# core less the SRAMs. Fill, decap and tap cells do not count.
set cell_area 0.0
set cell_count 0
set in_components 0
set global_def [open $::env(GLOBAL_PLACEMENT_DEF)]
while {[gets $global_def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      report_item utilization 0 "master $master_name of the global placement is unknown"
      stop
    }
    if {[$master isBlock] || [regexp {fill|decap|tap} $master_name]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cell_count
  }
}
close $global_def
set core_area [overlap_area $core $core]
set l_core_area [expr {$core_area - [overlap_area $core $notch]}]
set free_area [expr {$l_core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set revision_b_target 62.0
set targets [dict create B $revision_b_target A [expr {$revision_b_target / 1.08}]]
set tolerance 1.5
if {![dict exists $targets $::env(REVISION)]} {
  report_item utilization 0 "revision $::env(REVISION) has no target"
} else {
  set target [dict get $targets $::env(REVISION)]
  report_item utilization [expr {abs($utilization - $target) <= $tolerance}] [format \
    "%.2f%% (%d cells, %.4f mm2 over %.4f mm2 = L core %.4f less SRAMs %.4f), target %.1f%% +- %.1f" \
    $utilization $cell_count [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$free_area / $dbu / $dbu / 1e6}] \
    [expr {$l_core_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}] $target $tolerance]
}

# Check the macros
set keep_out [expr {40 * $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_list [$inst getBBox]]
  set orient [$inst getOrient]
  set problems {}
  if {$orient ni {R0 MX}} {
    lappend problems "orientation $orient"
  }
  if {![inside $box $core]} {
    lappend problems "outside the core"
  }
  if {[overlaps $box $notch]} {
    lappend problems "in the notch"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      lappend problems "overlaps [$other getName]"
    }
  }

  # Find the pin edge from the pins themselves
  set pins_x {}
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  lassign $box x0 y0 x1 y1
  set zone {}
  if {[tcl::mathfunc::max {*}$pins_y] - $y0 < $dbu} {
    set edge south
    set zone [list $x0 [expr {$y0 - $keep_out}] $x1 $y0]
  } elseif {$y1 - [tcl::mathfunc::min {*}$pins_y] < $dbu} {
    set edge north
    set zone [list $x0 $y1 $x1 [expr {$y1 + $keep_out}]]
  } elseif {[tcl::mathfunc::max {*}$pins_x] - $x0 < $dbu} {
    set edge west
    lappend problems "pins on the west edge, where no Metal5 strap meets the supply stripes"
  } elseif {$x1 - [tcl::mathfunc::min {*}$pins_x] < $dbu} {
    set edge east
    lappend problems "pins on the east edge, where no Metal5 strap meets the supply stripes"
  } else {
    set edge mixed
    lappend problems "signal pins on more than one edge"
  }
  if {$zone ne {}} {
    if {![inside $zone $core] || [overlaps $zone $notch]} {
      lappend problems "pin edge within 40 um of the core's edge or the notch"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $zone [box_list [$other getBBox]]]} {
        lappend problems "pin edge within 40 um of [$other getName]"
      }
    }
  }
  report_item macro [expr {[llength $problems] == 0}] [format "%s %s at (%.2f, %.2f), pins %s%s" \
    $name $orient [microns $x0] [microns $y0] $edge \
    [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

# Check the channel and the output pin strip
set engine_east {}
set merge_west {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {[regexp {engine\D*\d+} [$inst getName]]} {
    lappend engine_east $x1
  } else {
    lappend merge_west $x0
  }
}
if {[llength $engine_east] == 16 && [llength $merge_west] == 2} {
  set channel [expr {[tcl::mathfunc::min {*}$merge_west] - [tcl::mathfunc::max {*}$engine_east]}]
  report_item channel [expr {$channel >= 60 * $dbu}] [format "%.2f um between the engine strips and the merge buffers, 60 um least" \
    [microns $channel]]
} else {
  report_item channel 0 "[llength $engine_east] engine SRAMs and [llength $merge_west] merge buffers, 16 and 2 expected"
}
set strip_checked 0
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {$y1 <= $notch_y && $x1 > $notch_x} {
    set strip [expr {$notch_y - $y1}]
    report_item output_pin_strip [expr {$strip >= 40 * $dbu}] [format "%.2f um between %s and the notch, 40 um least" \
      [microns $strip] [$inst getName]]
    incr strip_checked
  }
}
if {$strip_checked == 0} {
  report_item output_pin_strip 0 "no SRAM stands under the notch"
}

# Check the pin sides
set side_counts [dict create]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer_level 0
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer_level [expr {max($layer_level, [[$pin_box getTechLayer] getRoutingLevel])}]
    }
  }
  if {[$box xMin] == [lindex $die 0]} {
    set side west
  } elseif {[$box yMin] == [lindex $die 1]} {
    set side south
  } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    set side notch
  } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    set side notch
  } else {
    set side none
  }
  if {[regexp {^(clk|rst_n|in_)} $name]} {
    set wanted west
  } elseif {[regexp {^out_} $name]} {
    set wanted notch
  } elseif {[regexp {^(ring_|test_mode|scan_en|scan_in|scan_out)} $name]} {
    set wanted south
  } else {
    set wanted unknown
  }
  dict incr side_counts $side
  if {$side ne $wanted || $layer_level > 5} {
    lappend misplaced "$name on $side (wanted $wanted, routing level $layer_level)"
  }
}
report_item pin_sides [expr {[llength $misplaced] == 0}] \
  "[dict get $side_counts] [expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 9] {; }]" : ""}]"

# Trace the scan chains
proc is_buffer {inst} {
  return [regexp {_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

proc trace_source {iterm} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {gcp} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc scan_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [regexp {_dl} [[$inst getMaster] getName]]} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  set source [trace_source [$inst findITerm CLK]]
  set clock([$inst getName]) [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : "none"}]
}

set chain_lengths {}
set chained 0
set chain_problems {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no connected scan_in\[$chain\]"
    lappend chain_lengths 0
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set previous {}
  set latch_since 0
  set ended 0
  for {set step 0} {$step <= [llength $scan_flops] + 16} {incr step} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on $object"
      }
      set ended 1
      break
    }
    if {$kind eq "latch"} {
      set latch_since 1
      incr lockups
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [$object getName]
    if {[info exists member($name)]} {
      lappend chain_problems "$name is in chains $member($name) and $chain"
      break
    }
    set member($name) $chain
    if {$previous ne {} && $clock([$previous getName]) ne $clock($name) && !$latch_since} {
      lappend chain_problems "chain $chain passes from $clock([$previous getName]) to $clock($name) at $name without a lockup latch"
    }
    set latch_since 0
    set previous $object
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "$name has no output net"
      break
    }
  }
  if {$ended && $previous ne {}} {
    set source [trace_source [$previous findITerm D]]
    if {[lindex $source 0] eq "inst"} {
      set driver [lindex $source 1]
      set driver_name [$driver getName]
      if {([info exists clock($driver_name)] && $clock($driver_name) ne $clock([$previous getName]))
          || [string match *tie* [[$driver getMaster] getName]]} {
        lappend chain_problems "chain $chain ends on the synchronizer first stage [$previous getName]"
      }
    }
  }
  lappend chain_lengths $length
  incr chained $length
}
report_item scan_chains [expr {[llength $chain_problems] == 0 && $chained == [llength $scan_flops]}] \
  "8 chains hold $chained of [llength $scan_flops] scan flops, $lockups lockup latches[expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 9] {; }]" : ""}]"
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
report_item scan_balance [expr {$longest > 0 && $spread <= 5.0}] [format "lengths %s, spread %.2f%%, 5%% most" \
  [join $chain_lengths /] $spread]

# Check the routing layers
set min_layer [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
set max_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set metal5 [$tech findLayer Metal5]
report_item routing_layers [expr {$min_layer ne "NULL" && $max_layer ne "NULL"
  && [$min_layer getRoutingLevel] >= 1 && [$max_layer getRoutingLevel] == [$metal5 getRoutingLevel]}] \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], Metal1 to Metal5 allowed"

set grid_problems {}
set top_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box isVia]} {
        continue
      }
      if {[[$wire_box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
if {$top_shapes > 0} {
  lappend grid_problems "$top_shapes grid shapes on TopMetal2"
}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  set covered 0
  set nets_seen {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        if {[$wire_box isVia] || [[$wire_box getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set strap [box_list $wire_box]
        if {[overlaps $strap $box] && [lindex $strap 2] - [lindex $strap 0] > [lindex $strap 3] - [lindex $strap 1]} {
          lappend nets_seen $net_name
          set covered [expr {$covered + min([lindex $strap 3], [lindex $box 3]) - max([lindex $strap 1], [lindex $box 1])}]
        }
      }
    }
  }
  set share [expr {double($covered) / ([lindex $box 3] - [lindex $box 1])}]
  if {"VDD" ni $nets_seen || "VSS" ni $nets_seen} {
    lappend grid_problems "[$inst getName] lacks a Metal5 strap of [expr {"VDD" ni $nets_seen ? "VDD" : "VSS"}]"
  } elseif {$share > 0.5} {
    lappend grid_problems [format "%s has %.0f%% of its height under Metal5 straps" [$inst getName] [expr {100 * $share}]]
  }
}
report_item grid_layers [expr {[llength $grid_problems] == 0}] \
  "Metal5 straps of both nets over all [llength $macros] SRAMs, none on TopMetal2[expr {[llength $grid_problems] ? "; [join [lrange $grid_problems 0 9] {; }]" : ""}]"

finish
