# Block timing model

# Read one corner only
# With several corners loaded, every model gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set kit_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
puts "Writing the $corner model of [[ord::get_db_block] getName] from $::env(VIEW_ODB)"

# Estimate placement parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the model
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LIB)"
