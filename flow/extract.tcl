# Extraction of the finished layout
#
# The final parasitics are extracted as sign-off extracts them: from the final
# DEF, with the kit's OpenRCX rules at their one model, the cut resistances of
# the technology LEF, and the open extractor that sign-off runs. The router's
# own extractor gave about 3 to 6% more capacitance and less wire resistance
# on the same DEF, which put the final report up to 0.24 ns below sign-off's
# setup (Run records, Final timing against sign-off). The corner files are
# this extraction with the capacitance unit scaled as sign-off scales it.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
