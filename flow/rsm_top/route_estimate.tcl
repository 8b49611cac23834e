# rsm_top routing estimate

source [file join [file dirname [info script]] outline.tcl]
read_db $::env(ESTIMATE_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Route globally
set guides [file join $::env(RESULTS_DIR) 3_route_estimate.guide]
global_route -guide_file $guides -congestion_iterations 30 -allow_congestion -verbose

# Count the nets that cross each register file on M4 and M6
# A net crosses when one of its guides on that layer spans the macro's centre line inside the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend macros $inst }
}
set slice_master [[ord::get_db] findMaster rsm_slice]
set outline [top_outline [expr {double([$slice_master getWidth]) / $dbu}] [expr {double([$slice_master getHeight]) / $dbu}] \
  $::env(SLICE_CHANNEL) $::env(BAND_ROWS) $::env(STRIP_HEIGHT)]
lassign [lmap y [dict get $outline strip] {expr {round($y * $dbu)}}] strip_bottom strip_top

set file [open $guides]
set text [read $file]
close $file
set crossing {}
foreach inst $macros {
  set box [$inst getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach layer {M4 M6} { dict set crossing [$inst getName] $layer {} }
}
set net ""
foreach line [split $text "\n"] {
  if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 layer
  if {$layer ni {M4 M6} || $y1 < $strip_bottom || $y0 > $strip_top} continue
  foreach inst $macros {
    set box [$inst getBBox]
    set cut [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x0 < $cut && $x1 > $cut} { dict set crossing [$inst getName] $layer $net 1 }
  }
}

# Report use against the tracks over each macro
set height [expr {double($strip_top - $strip_bottom) / $dbu}]
set macro_box [[lindex $macros 0] getBBox]
set macro_height [expr {double([$macro_box yMax] - [$macro_box yMin]) / $dbu}]
set m4_tracks [expr {int(($height - $macro_height) / 0.048)}]
set m6_tracks [expr {int($height / 0.064)}]
puts [format "%-50s %6s %6s %6s %6s" macro M4 of M6 of]
foreach inst $macros {
  set name [$inst getName]
  set m4 [dict size [dict get $crossing $name M4]]
  set m6 [dict size [dict get $crossing $name M6]]
  puts [format "%-50s %6d %6d %6d %6d" $name $m4 $m4_tracks $m6 $m6_tracks]
}
