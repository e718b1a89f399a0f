# A chip team's first reading of a hand-off folder
#
# A plain timing session with no project file: the cell and SRAM Liberty of
# one corner, the folder's final netlist, its parasitics of that corner and
# its constraints of one mode at that corner. It prints check_setup's
# findings and the worst setup and hold slack. scripts/handoff_sta.py runs it.
#
# Environment: HANDOFF (the folder), LIB_FILES, MODE, CORNER.

set folder $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $folder/rsse.v
link_design rsse
read_sdc $folder/rsse_${mode}_${corner}.sdc
read_spef $folder/rsse_${corner}.spef

sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
if {$findings eq ""} {
  puts "handoff_sta: check_setup clean"
} else {
  puts "handoff_sta: check_setup findings:\n$findings"
}
puts [format "handoff_sta: %s %s setup %.4f hold %.4f" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
