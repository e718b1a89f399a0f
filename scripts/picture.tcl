# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and blockages
# Metal layers are hidden, since the grid and the routing would cover the
# placement.
set image_args {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend image_args -display_option [list Layers/$layer false]
}
puts "picture: writing $::env(IMAGE)"
save_image -width 1600 {*}$image_args $::env(IMAGE)
