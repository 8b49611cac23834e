# Setup repair after global placement

# Read the flow's constraints as they stand
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup
# Hold waits for the clock tree. The flow drops SKIP_PIN_SWAP and SKIP_GATE_CLONING in the
# placement stage, so the options are given here. A pin swap on a clamp connects its other input
# to the held slice net, and repair then stops with ODB-0373.
repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning

# Release the clamps that repair upsized into a neighbour
# The clamps are fixed beside their slice pins, and a clamp upsized in place overlaps the next
# one (DPL-0033 in a trial of the 3:1 outline). Only the overlapping pairs go to the legalizer:
# with every clamp released, 22 of them were left off the site grid. Kept from resizing as
# dont_touch, a clamp stopped repair from buffering the net that it loads (RSZ-3006).
set clamp_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clamp* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend clamp_boxes [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set released 0
set previous {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $clamp_boxes]] {
  lassign $entry y x0 x1 inst
  if {[llength $previous] && [lindex $previous 0] == $y && [lindex $previous 2] > $x0} {
    foreach clamp [list [lindex $previous 3] $inst] {
      if {[$clamp getPlacementStatus] eq "FIRM"} {
        $clamp setPlacementStatus PLACED
        incr released
      }
    }
  }
  set previous $entry
}
puts "Overlapping clamps released to the legalizer: $released"
report_tns
report_wns

# Connect the new buffers to the supplies
source [file join [file dirname [info script]] reconnect.tcl]
