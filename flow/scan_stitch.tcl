# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set slice_height [expr {40 * [$block getDbUnitsPerMicron]}]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

# Trace a pin back through buffers, inverters and clock gates
# Returns the port that drives it, or the first other cell's instance.
proc trace_source {iterm} {
  for {set hops 0} {$hops < 32} {incr hops} {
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
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {_(buf|inv|clkbuf|clkinv)_} $master_name]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {gcp} $master_name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# Collect the scan flops with their clocks
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set source [trace_source [$inst findITerm CLK]]
  if {[lindex $source 0] ne "port"} {
    utl::error FLW 930 "scan stitch: no clock port reaches [$inst getName]"
  }
  set clock([$inst getName]) [lindex $source 1]
  lappend cells $inst
}
set clocks [lsort -unique [lmap inst $cells {set clock([$inst getName])}]]
puts "scan stitch: [llength $cells] scan flops on clocks $clocks"
if {[lsearch -exact $clocks clk] < 0} {
  utl::error FLW 931 "scan stitch: no scan flop runs on clk"
}

# Mark the first stages of synchronizers
# A first stage takes its D from a flop on the other clock or from a tie cell.
foreach inst $cells {
  set source [trace_source [$inst findITerm D]]
  set first_stage([$inst getName]) 0
  if {[lindex $source 0] ne "inst"} {
    continue
  }
  set driver [lindex $source 1]
  set driver_name [$driver getName]
  if {[info exists clock($driver_name)] && $clock($driver_name) ne $clock([$inst getName])} {
    set first_stage([$inst getName]) 1
  } elseif {[string match *tie* [[$driver getMaster] getName]]} {
    set first_stage([$inst getName]) 1
  }
}

# Order the flops along a serpentine
# Slices run east-west, every other one backwards, so that the chains stay
# inside the logic bands and turn in the west column and the channel.
set keyed {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  set slice [expr {$y / $slice_height}]
  set key [expr {$slice % 2 ? -$x : $x}]
  lappend keyed [list $slice $key [$inst getName] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 3}]

# Move the last flop that is no synchronizer first stage to the end
# A first stage must feed nothing but its second stage, so it may not end a
# chain or drive the lockup latch where the shift passes to clk.
proc end_on_plain_flop {members chain first_stages} {
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![dict get $first_stages [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 932 "scan stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set keeper [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keeper
  }
  return $members
}

# Cut the serpentine into balanced chains
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $ordered $first $last]

  # Put ring_clk flops ahead of clk flops
  # The shift then passes from ring_clk to clk at most once per chain.
  set early {}
  set late {}
  foreach inst $members {
    if {$clock([$inst getName]) eq "clk"} {
      lappend late $inst
    } else {
      lappend early $inst
    }
  }
  if {[llength $early] > 0 && [llength $late] > 0} {
    set early [end_on_plain_flop $early $chain [array get first_stage]]
  }
  lappend chains [end_on_plain_flop [concat $early $late] $chain [array get first_stage]]
}

# Find or make the net on an output pin
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Name new objects after the port without its brackets
# An instance name with brackets is escaped in the parasitics file, and
# timing then cannot find it.
proc scan_object_name {port suffix} {
  return "[string map {[ _ ] {}} [$port getName]]_$suffix"
}

proc place_scan_buffer {block port port_net net buffer_master} {
  set buffer [odb::dbInst_create $block $buffer_master [scan_object_name $port buffer]]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $port_net
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
}

# Drive a scan output from the chain
# Scan outputs are tied low until stitching, maybe behind a port buffer. The
# chain takes the tie's place, and a port that the tie drove directly gets a
# buffer of its own like every other output.
proc take_scan_out {block port net buffer_master} {
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  }
  set sink $port
  set source_net $port_net
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver {}
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {_buf_} $master_name]} {
      set sink [$inst findITerm A]
      set source_net [$sink getNet]
      continue
    }
    if {[string match *tie* $master_name]} {
      if {$sink eq $port && [llength [$port_net getITerms]] > 1} {
        $port disconnect
        set port_net [odb::dbNet_create $block [scan_object_name $port net]]
        $port connect $port_net
        place_scan_buffer $block $port $port_net $net $buffer_master
      } elseif {$sink eq $port} {
        $driver disconnect
        odb::dbInst_destroy $inst
        place_scan_buffer $block $port $port_net $net $buffer_master
      } else {
        $sink disconnect
        $sink connect $net
        if {[llength [$source_net getITerms]] <= 1 && [llength [$source_net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $source_net
        }
      }
      return
    }
    break
  }
  if {[llength [$port_net getITerms]] == 0} {
    place_scan_buffer $block $port $port_net $net $buffer_master
    return
  }
  utl::error FLW 933 "scan stitch: [$port getName] is driven by logic, not by a tie"
}

# Stitch each chain
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 934 "scan stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Buffer the scan input at its pin
  # The flow buffered the ports before the chains existed, so this one
  # gets its buffer here like every other input. Timing repair would take
  # the buffer out again, so it is marked to be left alone.
  set chain_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
  set box [$scan_in getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $chain_net
  $buffer setDoNotTouch 1
  set net $chain_net

  puts $report "chain $chain [llength $members] scan_in\[$chain\]"
  set previous {}
  foreach inst $members {
    set name [$inst getName]

    # Insert a lockup latch where the shift passes to clk
    # The latch is open while the ring clock is low, so the clk flop sees
    # the ring flop's bit half a cycle longer.
    if {$previous ne {} && $clock([$previous getName]) ne "clk" && $clock($name) eq "clk"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $block [$latch findITerm Q]]
      puts $report "  lockup [$latch getName]"
      incr lockups
    }

    [$inst findITerm SCD] connect $net
    puts $report "  $name $clock($name)"
    set net [output_net $block [$inst findITerm Q]]
    set previous $inst
  }
  take_scan_out $block $scan_out $net $buffer_master
  puts $report "  scan_out\[$chain\]"
}
close $report

# Report the balance
set lengths [lmap members $chains {llength $members}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan stitch: %d chains of %s flops, spread %.2f%%, %d lockup latches" \
  $chain_count [join $lengths /] [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
