# After global placement

# Release the SRAM read registers
# Detailed placement legalizes them beside their pins.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "post global placement: $released SRAM read registers released"

source [file join [file dirname [info script]] scan_stitch.tcl]
