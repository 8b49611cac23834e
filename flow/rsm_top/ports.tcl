# rsm_top port buffers

# Buffer the always-on ports
# The traversal ports already have their VDD_RT buffer and dont_touch nets, which buffer_ports leaves alone.
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Keep the port buffers
# Timing-driven placement removes every buffer right after this step, and the first routed top
# had lost 286 port buffers that way, leaving scan_mode unbuffered at a 931 ps slew. The nets
# between the ports and their new buffers are marked dont_touch, which buffer removal respects.
# A dont_touch buffer would stop placement's own repair, which buffers ahead of its input.
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
puts "Port nets kept from buffer removal: $kept"

# Check the traversal ports
set extra 0
foreach bterm [$block getBTerms] {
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
