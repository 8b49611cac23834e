# rsm_top port buffers

# Buffer the always-on ports
# The traversal ports already have their VDD_RT buffer and dont_touch nets, which buffer_ports leaves alone.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Check the traversal ports
set extra 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match trv* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getGroup] eq "NULL"} { incr extra }
  }
}
if {$extra} {
  utl::error FLW 931 "$extra cells outside the VDD_RT band touch traversal port nets"
}

# Fix the clamps beside the slice pins
source [file join [file dirname [info script]] clamps_place.tcl]
