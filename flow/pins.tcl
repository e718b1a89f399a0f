# rsse pin order

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lists run from the corner where their edge starts, north-south edges from
# south to north and east-west edges from west to east. floorplan.tcl sources
# this file with block, dbu, notch_x and notch_y set, in database units.

# Sample input on the west edge, clock in the middle
set west_pins [concat rst_n in_valid [bus_bits in_i0 8] [bus_bits in_q0 8] clk \
  [bus_bits in_i1 8] [bus_bits in_q1 8] in_ready]

# Register ring and test pins on the south edge of the west column
set south_pins [concat ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_load \
  [bus_bits ring_in_data 8] ring_out_valid ring_out_ready ring_out_load \
  [bus_bits ring_out_data 8] test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]

# Output lanes on the notch's inner edges, from the inner corner outwards
set notch_south_pins [concat out_valid [bus_bits out_point0 4] [bus_bits out_i0 8] \
  [bus_bits out_q0 8]]
set notch_west_pins [concat out_ready [bus_bits out_point1 4] [bus_bits out_i1 8] \
  [bus_bits out_q1 8]]

# Spacing and layers
# Pins on north-south edges use Metal3, pins on east-west edges Metal2, ten
# tracks apart.
set vertical_edge_layer Metal3
set horizontal_edge_layer Metal2
set vertical_edge_pitch 4.20
set horizontal_edge_pitch 4.80
set pin_length 0.80
set pin_width_metal2 0.20
set pin_width_metal3 0.20
set corner_clearance 10.0
set south_start 20.16

set die_box [$block getDieArea]
set die_height [expr {double([$die_box yMax]) / $dbu}]
set notch_west [expr {double($notch_x) / $dbu}]
set notch_south [expr {double($notch_y) / $dbu}]

# Check that every port has a place
set placed_names [concat $west_pins $south_pins $notch_south_pins $notch_west_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_names [$bterm getName]] < 0} {
    utl::error FLW 911 "pins: port [$bterm getName] is in no pin list"
  }
}

# Place the west edge
set west_y [expr {$die_height / 2.0 - ([llength $west_pins] - 1) * $vertical_edge_pitch / 2.0}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $vertical_edge_layer -location [list 0.0 $west_y] \
    -pin_size [list $pin_length $pin_width_metal3] -force_to_die_boundary
  set west_y [expr {$west_y + $vertical_edge_pitch}]
}

# Place the south edge
set south_x $south_start
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $horizontal_edge_layer -location [list $south_x 0.0] \
    -pin_size [list $pin_width_metal2 $pin_length] -force_to_die_boundary
  set south_x [expr {$south_x + $horizontal_edge_pitch}]
}

# Place the notch's south edge
# These pins stand inside the die, so they go on tracks by hand with their
# outer end on the notch's edge.
set notch_pin_x [expr {ceil(($notch_west + $corner_clearance) / 0.48) * 0.48}]
foreach pin $notch_south_pins {
  place_pin -pin_name $pin -layer $horizontal_edge_layer \
    -location [list $notch_pin_x [expr {$notch_south - $pin_length / 2.0}]] \
    -pin_size [list $pin_width_metal2 $pin_length]
  set notch_pin_x [expr {$notch_pin_x + $horizontal_edge_pitch}]
}

# Place the notch's west edge
set notch_pin_y [expr {ceil(($notch_south + $corner_clearance) / 0.42) * 0.42}]
foreach pin $notch_west_pins {
  place_pin -pin_name $pin -layer $vertical_edge_layer \
    -location [list [expr {$notch_west - $pin_length / 2.0}] $notch_pin_y] \
    -pin_size [list $pin_length $pin_width_metal3]
  set notch_pin_y [expr {$notch_pin_y + $vertical_edge_pitch}]
}

puts "pins: [llength $west_pins] west, [llength $south_pins] south,\
  [llength $notch_south_pins] on the notch's south edge, [llength $notch_west_pins] on its west edge"
