# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and blockages
# The grid's top straps and the rails are hidden, since they would cover
# everything. A placed picture hides the signal layers too.
set hidden {Metal1 TopMetal1 TopMetal2}
if {![info exists ::env(SHOW_ROUTING)] || $::env(SHOW_ROUTING) eq "0"} {
  lappend hidden Metal2 Metal3 Metal4 Metal5
}
set image_args {}
foreach layer $hidden {
  lappend image_args -display_option [list Layers/$layer false]
}
puts "picture: writing $::env(IMAGE)"
save_image -width 1600 {*}$image_args $::env(IMAGE)
