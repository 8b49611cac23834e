# rsm_top taps

cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Add the band's taps to its group
# They share the band's VDD_RT rails, and the detailed placer keeps every other cell out of the fence.
set block [ord::get_db_block]
set region [$block findRegion PD_RT]
set group [lindex [$region getGroups] 0]
set box [lindex [$region getBoundaries] 0]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set bbox [$inst getBBox]
  if {[$bbox yMax] > [$box yMax] || [$bbox yMin] < [$box yMin]} continue
  $group addInst $inst
  incr taps
}
puts "Taps in the VDD_RT band: $taps"
