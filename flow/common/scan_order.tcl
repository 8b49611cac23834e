# Scan chain order by location

# Order one group of flops along lanes that snake away from the scan input
# Lanes run across the group's longer side, so each lane stays short.
proc scan_order { flops pin_x pin_y } {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set count [llength $flops]
  set vertical [expr { ($y1 - $y0) >= ($x1 - $x0) }]
  set span [expr { $vertical ? ($y1 - $y0) : ($x1 - $x0) }]
  set lanes [expr { max(1, int(ceil(sqrt($count / 2.0)))) }]
  set lane_size [expr { max(1.0, double($span + 1) / $lanes) }]

  # Start from the lane nearest the scan input
  set from_end [expr { $vertical ? (abs($pin_y - $y1) < abs($pin_y - $y0)) : (abs($pin_x - $x1) < abs($pin_x - $x0)) }]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    if { $vertical } {
      set lane [expr { int(($y - $y0) / $lane_size) }]
      set along $x
    } else {
      set lane [expr { int(($x - $x0) / $lane_size) }]
      set along $y
    }
    if { $from_end } {
      set lane [expr { $lanes - 1 - $lane }]
    }
    if { $lane % 2 } {
      set along [expr { -$along }]
    }
    lappend keyed [list $lane $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
