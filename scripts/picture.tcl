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
# The README's picture is drawn about 1000 pixels wide, which keeps it small
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
puts "picture: writing $::env(IMAGE), $width pixels wide"
save_image -width $width {*}$image_args $::env(IMAGE)
