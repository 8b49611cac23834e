# rsm_top outline

# Grid steps
# Slices step on 0.432 um so that their M5 pins stay on the top's M5 tracks (LCM of the 0.054 site and 0.048 pitch).
set ::site_step 0.432
set ::row_step 0.27

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Compute the outline from the slice size
proc top_outline {slice_width slice_height channel band_rows strip_height} {
  set margin 1.08
  set side [snap_up $margin $::site_step]
  set channel_y [snap_up $channel $::row_step]
  set band_top [expr {$margin + $band_rows * $::row_step}]
  set slice_y [expr {$band_top + 8 * $::row_step}]
  set slice_top [expr {$slice_y + $slice_height}]
  set strip_bottom [snap_up [expr {$slice_top + $channel_y}] $::row_step]
  set strip_top [expr {$strip_bottom + [snap_up $strip_height $::row_step]}]
  set pitch [snap_up [expr {$slice_width + $channel}] $::site_step]
  set slice_x {}
  for {set i 0} {$i < 4} {incr i} {
    lappend slice_x [expr {$side + $i * $pitch}]
  }
  set die_width [snap_up [expr {2 * $side + 3 * $pitch + $slice_width}] $::site_step]
  set die_height [expr {$strip_top + $margin}]
  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $margin $margin [expr {$die_width - $margin}] $strip_top] \
    band [list $margin $band_top] \
    slice_x $slice_x slice_y $slice_y slice_top $slice_top \
    strip [list $strip_bottom $strip_top] \
    channel [expr {$pitch - $slice_width}]]
}

# Print DIE_AREA and CORE_AREA for make
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef channel band_rows strip_height
  set file [open $lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $file] -> width height
  close $file
  set outline [top_outline $width $height $channel $band_rows $strip_height]
  puts "[join [lmap v [dict get $outline die] {format %.3f $v}]] [join [lmap v [dict get $outline core] {format %.3f $v}]]"
}
