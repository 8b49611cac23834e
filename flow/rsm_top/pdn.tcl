# rsm_top power grid

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] supplies.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster rsm_slice]
set outline [top_outline [expr {double([$slice_master getWidth]) / $dbu}] [expr {double([$slice_master getHeight]) / $dbu}] \
  $::env(SLICE_CHANNEL) $::env(BAND_ROWS) $::env(STRIP_HEIGHT)]
lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $outline strip] strip_bottom strip_top

# Connect the supplies
connect_supplies

# Voltage domains
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_RT
set_voltage_domain -name PD_RT -region PD_RT -power VDD_RT -ground VSS

# Strip rails and straps
# Only the strip has rows outside the band, so the core grid's rails and M8 straps lie in the strip.
# M6 carries no strap, because it holds most of the east-west crossing over the register files.
# The M5 to M8 stacks keep two rows of cuts to spare the M6 tracks under each M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.8 -pitch 5.4 -offset [expr {$strip_bottom - $core_y0 + 1.0}]

# Block straps on M9
# Each group carries VDD_RT, VSS and VDD_AON, so bumps of either rail land on the slices and the strip alike.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -nets {VDD_RT VSS VDD_AON}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slice brings its VDD and VSS out on M8, and the M9 straps reach them through this grid.
define_pdn_grid -name slices -macro -cells rsm_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their M4 rails meet short M5 straps of their own, which climb to the strip's M8.
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch 0.114 -max_rows 2

# Port buffer band
define_pdn_grid -name band -voltage_domains PD_RT
add_pdn_stripe -grid band -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -followpins
# The band's own M9 straps lie exactly on the block's VDD_RT and VSS straps, because a region's grid connects only to its own shapes.
add_pdn_stripe -grid band -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -nets {VDD_RT VSS}
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M9} -cut_pitch 0.114
