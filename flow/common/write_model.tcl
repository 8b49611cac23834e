# Block timing model

# Read one corner only
# With several corners loaded, every model gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set kit_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set macro_libs [expr { [info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : $::env(ADDITIONAL_LIBS) }]
foreach lib [concat $::env($kit_libs) $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
puts "Writing the $corner model of [[ord::get_db_block] getName] from $::env(VIEW_ODB)"

# Annotate the wires
# A routed block brings its extracted parasitics, and a placed one is estimated.
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Time the clock through the block's own tree
# The model's clock tree path arcs then carry the insertion delay, which the top's tree builder reads.
set_propagated_clock [all_clocks]

# Write the model
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LIB)"
