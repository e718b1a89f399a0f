# rsse floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid origin} {
  return [expr {$origin + int(ceil(double($value - $origin) / $grid)) * $grid}]
}

proc snap_down {value grid origin} {
  return [expr {$origin + int(floor(double($value - $origin) / $grid)) * $grid}]
}

# Read the core and the row grid
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set west_column [to_dbu $::env(FLOORPLAN_WEST_COLUMN)]
set strip_gap [to_dbu $::env(FLOORPLAN_STRIP_GAP)]
set channel_min [to_dbu $::env(FLOORPLAN_CHANNEL)]
set lower_band [to_dbu $::env(FLOORPLAN_LOWER_BAND)]
set back_gap [to_dbu $::env(FLOORPLAN_BACK_GAP)]
set pin_strip [to_dbu $::env(FLOORPLAN_PIN_STRIP)]

# Find the SRAMs by master and hierarchy
# Engine macros carry the engine's index in their path. Within an engine the
# 512x16 input buffers sort even before odd and the 512x32 survivor memories
# 0 before 1. The two 512x32 outside the engines are the merge buffers.
set input_buffers [dict create]
set survivor_memories [dict create]
set merge_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[regexp {engine\D*(\d+)} $name -> engine]} {
    if {[string match *_512x16_* $master_name]} {
      dict lappend input_buffers $engine $inst
    } elseif {[string match *_512x32_* $master_name]} {
      dict lappend survivor_memories $engine $inst
    }
  } elseif {[string match *_512x32_* $master_name]} {
    lappend merge_buffers $inst
  }
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

set engines [lsort -integer [dict keys $input_buffers]]
if {$engines ne {0 1 2 3} || [lsort -integer [dict keys $survivor_memories]] ne $engines
    || [llength $merge_buffers] != 2} {
  utl::error FLW 901 "floorplan: expected 4 engines of 2+2 SRAMs and 2 merge buffers,\
    found engines {$engines} and [llength $merge_buffers] merge buffers"
}
foreach engine $engines {
  if {[llength [dict get $input_buffers $engine]] != 2
      || [llength [dict get $survivor_memories $engine]] != 2} {
    utl::error FLW 902 "floorplan: engine $engine does not hold 2 input buffers and 2 survivor memories"
  }
}
set merge_buffers [lsort -command by_name $merge_buffers]

# Lay out the engine strips
# E0 stands on the core's south edge and E3 under its north edge, E1 one
# lower band above E0, and E2 back to back on E1. Pin edges face the bands.
set macro_height [[[lindex [dict get $input_buffers 0] 0] getMaster] getHeight]
set strip_y(0) $core_y0
set strip_y(1) [snap_down [expr {$core_y0 + $macro_height + $lower_band}] $row_height $core_y0]
set strip_y(2) [snap_up [expr {$strip_y(1) + $macro_height + $back_gap}] $row_height $core_y0]
set strip_y(3) [expr {$core_y1 - $macro_height}]
array set strip_orient {0 MX 1 R0 2 MX 3 R0}
set strip_x0 [snap_up [expr {$core_x0 + $west_column}] $site_width 0]

foreach engine $engines {
  set strip [concat [lsort -command by_name [dict get $input_buffers $engine]] \
    [lsort -command by_name [dict get $survivor_memories $engine]]]
  set x $strip_x0
  set previous_end {}
  foreach inst $strip {
    if {$previous_end ne {}} {
      set x [snap_up [expr {$previous_end + $strip_gap}] $site_width 0]
      odb::dbBlockage_create $block $previous_end $strip_y($engine) $x \
        [expr {$strip_y($engine) + $macro_height}]
    }
    place_macro -macro_name [$inst getName] -orientation $strip_orient($engine) -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($strip_y($engine)) / $dbu}]]
    set previous_end [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set strip_x1($engine) $previous_end
}

# Block the sliver between the middle strips
set middle_y0 [expr {$strip_y(1) + $macro_height}]
odb::dbBlockage_create $block $strip_x0 $middle_y0 $strip_x1(1) $strip_y(2)

# Place the merge buffers east of the channel
# MB0 faces north on E0's row and MB1 faces south on E1's row.
set merge_width [[[lindex $merge_buffers 0] getMaster] getWidth]
set merge_x [snap_down [expr {$core_x1 - $merge_width}] $site_width 0]
set merge_y [list $strip_y(0) $strip_y(1)]
set merge_orient {MX R0}
foreach inst $merge_buffers y $merge_y orient $merge_orient {
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($merge_x) / $dbu}] [expr {double($y) / $dbu}]]
}

set channel [expr {$merge_x - max($strip_x1(0), $strip_x1(1), $strip_x1(2), $strip_x1(3))}]
if {$channel < $channel_min} {
  utl::error FLW 903 "floorplan: the channel is [expr {double($channel) / $dbu}] um,\
    under $::env(FLOORPLAN_CHANNEL) um"
}

# Cut the notch
# The notch's west edge lines up with the merge buffers and its south edge
# leaves the output pin strip above MB1. The die stays rectangular, so the
# notch is kept free by a placement blockage, obstructions on every layer and
# rows that end at its west edge. The obstructions stand 0.24 um inside the
# notch, so that the output pins on its edges keep the router's spacing to
# them. No wire fits into that sliver.
set notch_x $merge_x
set notch_y [snap_up [expr {$strip_y(1) + $macro_height + $pin_strip}] $row_height $core_y0]
set notch_inset [to_dbu 0.24]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
odb::dbBlockage_create $block $notch_x $notch_y $die_x1 $die_y1
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {$notch_x + $notch_inset}] \
      [expr {$notch_y + $notch_inset}] $die_x1 $die_y1
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set row_name [$row getName]
  set row_site [$row getSite]
  set row_orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($notch_x - $origin_x) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $row_site $origin_x $origin_y $row_orient \
    HORIZONTAL $sites [$row_site getWidth]
}

# Pull the SRAM read registers to the pins
# A read takes 6.6 to 6.9 ns at the slow corner, which leaves no room for wire
# between DOUT and its register. Each such register is fixed in front of its
# pin for global placement, so that its loads gather round it, and released
# for legalization afterwards.
set macro_halo [to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set pulled 0
set srams {}
foreach engine $engines {
  foreach inst [concat [dict get $input_buffers $engine] [dict get $survivor_memories $engine]] {
    lappend srams $inst
  }
}
foreach inst [concat $srams $merge_buffers] {
  set box [$inst getBBox]
  set faces_south [expr {[$inst getOrient] eq "R0"}]
  if {$faces_south} {
    set register_y [snap_down [expr {[$box yMin] - $macro_halo - $row_height}] $row_height $core_y0]
  } else {
    set register_y [snap_up [expr {[$box yMax] + $macro_halo}] $row_height $core_y0]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $inst || [[$load getMTerm] getName] ne "D"
          || ![[$register getMaster] isSequential]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set register_x [snap_down [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $site_width 0]
      $register setOrient R0
      $register setLocation $register_x $register_y
      $register setPlacementStatus FIRM
      incr pulled
    }
  }
}
puts "floorplan: $pulled SRAM read registers fixed at their pins"

# Report the outline
set upper_band [expr {$strip_y(3) - $strip_y(2) - $macro_height}]
set lower_band_real [expr {$strip_y(1) - $strip_y(0) - $macro_height}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {double($die_x1) / $dbu}] [expr {double($die_y1) / $dbu}] \
  [expr {double($die_x1 - $notch_x) / $dbu}] [expr {double($die_y1 - $notch_y) / $dbu}] \
  [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]
puts [format "floorplan: lower band %.2f um, upper band %.2f um, channel %.2f um" \
  [expr {double($lower_band_real) / $dbu}] [expr {double($upper_band) / $dbu}] \
  [expr {double($channel) / $dbu}]]

# Place the pins by side
source $::env(PIN_PLACEMENT_TCL)
