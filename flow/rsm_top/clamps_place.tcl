# rsm_top clamps beside the slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the strip rows above the slices, lowest first
set slice_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rsm_slice" } {
    set slice_top [expr { max($slice_top, [[$inst getBBox] yMax]) }]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $slice_top } {
    lappend rows [list [$box yMin] [$box xMin] $row]
  }
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
if { [llength $rows] == 0 } {
  utl::error FLW 940 "no strip row above the slices"
}

# Note the fixed cells in each row, such as taps
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep a free-from cursor for each row
set ::clamp_cursors [dict create]
foreach entry $rows {
  set row [lindex $entry 2]
  set box [$row getBBox]
  set blocked {}
  foreach cell $fixed {
    lassign $cell x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax] } {
      lappend blocked [list $x0 $x1]
    }
  }
  dict set ::clamp_cursors $row [list [$box xMin] [lsort -integer -index 0 $blocked]]
}

# Find the first free x at or after a given x in a row, clear of its fixed cells
proc free_x { row want width } {
  lassign [dict get $::clamp_cursors $row] cursor blocked
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr { max($want, $cursor) }]
  set x [expr { [$box xMin] + int(ceil(double($x - [$box xMin]) / $site)) * $site }]
  foreach span $blocked {
    lassign $span x0 x1
    if { $x < $x1 && $x + $width > $x0 } {
      set x [expr { [$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site)) * $site }]
    }
  }
  if { $x + $width > [$box xMax] } {
    return ""
  }
  return $x
}

# Place each slice's clamps in pin order, in the lowest row that keeps them near their pins
# Global placement spreads the clamps along the strip, which leaves long slice nets that the
# clamp rule forbids buffering, so the clamps are fixed here before it runs. A clamp goes up a
# row when the row below would put it more than 3 um east of its pin.
set reach [expr { round(3.0 * $dbu) }]
set placed 0
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] != "rsm_slice" } {
    continue
  }
  set clamps {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if { $clamp != $slice && [string match AND2* [[$clamp getMaster] getName]] } {
        lappend clamps [list $pin_x $clamp]
      }
    }
  }
  foreach entry [lsort -integer -index 0 $clamps] {
    lassign $entry pin_x clamp
    set width [[$clamp getMaster] getWidth]
    set want [expr { $pin_x - $width / 2 }]
    set done 0
    foreach row_entry $rows {
      set row [lindex $row_entry 2]
      set box [$row getBBox]
      if { $want + $width < [$box xMin] || $want > [$box xMax] } {
        continue
      }
      set x [free_x $row $want $width]
      if { $x == "" || $x - $want > $reach } {
        continue
      }
      $clamp setOrient [$row getOrient]
      $clamp setLocation $x [$box yMin]
      $clamp setPlacementStatus FIRM
      dict set ::clamp_cursors $row [list [expr { $x + $width }] [lindex [dict get $::clamp_cursors $row] 1]]
      set done 1
      incr placed
      break
    }
    if { !$done } {
      utl::error FLW 941 "no room in the strip rows for [$clamp getName] above [$slice getName]"
    }
  }
}
puts "Clamps placed above their slice pins: $placed"
