# Setup slack of the hold selects

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rsse
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# List the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    regsub -all {\\([][])} $pin {\1} pin
    dict set unannotated $pin 1
  }
}
puts "enable_slack: [dict size $unannotated] drivers without parasitics"

# Time each group through its select pins
set groups [open $::env(GROUPS)]
set count 0
while {[gets $groups line] >= 0} {
  set index [lindex $line 0]
  set names [lrange $line 1 end]
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet $name]
  }
  if {[llength $pins] != [llength $names]} {
    puts "enable_slack: group $index has [llength $pins] of [llength $names] select pins"
    continue
  }
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set bare 0
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[dict exists $unannotated $pin]} {
          incr bare
        }
      }
    }
  }
  if {$worst eq ""} {
    puts "enable_slack: group $index has no timed path"
  } else {
    puts "enable_slack: group $index slack $worst unannotated $bare from $start to $end"
  }
  incr count
}
close $groups
puts "enable_slack: $count groups timed"
