# Hand-off views

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read one corner
# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow clock-to-output.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Read the constraints without the input drivers
# A timing model counts the clock port's driving cell into every arc, which
# the block's user adds again, so the drivers stay out of the views.
set constraints [open $::env(BLOCK_SDC)]
set lines [split [read $constraints] "\n"]
close $constraints
set view_sdc $view_dir/rsse_view_$corner.sdc
set filtered [open $view_sdc w]
puts $filtered [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $filtered
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

puts "views: timing model at $corner"
write_timing_model -library_name rsse_$corner $view_dir/rsse_$corner.lib

if {$corner ne "slow"} {
  exit
}

# Write the abstract with the L as its outline
# The die is the L's bounding box, so the abstract gets an OVERLAP outline of
# two boxes and its obstructions are cut back to the same two boxes, leaving
# the notch free for the block that stands in it. TopMetal2 holds only the
# notch's own obstruction and belongs to the chip, so it is not obstructed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq {}} {
  utl::error FLW 950 "views: no notch blockage in the north-east corner"
}
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {double([$notch xMin]) / $dbu}]
set notch_y [expr {double([$notch yMin]) / $dbu}]
set l_boxes [list [list 0 0 $die_x1 $notch_y] [list 0 $notch_y $notch_x $die_y1]]

set raw_lef $view_dir/rsse_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set source [open $raw_lef]
set text [read $source]
close $source
file delete $raw_lef

proc clip_to_l {x0 y0 x1 y1 l_boxes} {
  set clipped {}
  foreach box $l_boxes {
    lassign $box lx0 ly0 lx1 ly1
    set cx0 [expr {max($x0, $lx0)}]
    set cy0 [expr {max($y0, $ly0)}]
    set cx1 [expr {min($x1, $lx1)}]
    set cy1 [expr {min($y1, $ly1)}]
    if {$cx1 > $cx0 && $cy1 > $cy0} {
      lappend clipped [format "      RECT %.3f %.3f %.3f %.3f ;" $cx0 $cy0 $cx1 $cy1]
    }
  }
  return $clipped
}

set output {}
set in_obstructions 0
set layer {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    lappend output $line
    lappend output "    LAYER OVERLAP ;"
    foreach box $l_boxes {
      lappend output [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    }
    continue
  }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer eq "TopMetal2"} {
    continue
  }
  if {$in_obstructions && $layer eq "TopMetal2"} {
    continue
  }
  if {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend output {*}[clip_to_l $x0 $y0 $x1 $y1 $l_boxes]
    continue
  }
  lappend output $line
}
set lef [open $view_dir/rsse.lef w]
puts -nonewline $lef [join $output "\n"]
close $lef
puts [format "views: abstract with an L of %.2f x %.2f um less a %.2f x %.2f um notch" \
  $die_x1 $die_y1 [expr {$die_x1 - $notch_x}] [expr {$die_y1 - $notch_y}]]
