# Unrouted nets of the final database
#
# Counts the signal nets that join two pins or more and hold no wire. Supply
# nets are the grid's and not counted. Prints one line for the CI's final
# report check, and the first ten such nets.
#
# Environment: DATABASE, REPORT.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set total 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr total
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set writer [open $::env(REPORT) w]
puts $writer "route_check: unrouted [llength $unrouted] of $total nets"
foreach name [lrange $unrouted 0 9] {
  puts $writer "unrouted $name"
}
close $writer
puts "route_check: unrouted [llength $unrouted] of $total nets"
