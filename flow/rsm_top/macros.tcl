# rsm_top macro placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the register files into the write-combining queue and the refill return buffer
set write_queue {}
set refill_buffer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {[string match -nocase *write* [$inst getName]]} {
    lappend write_queue [$inst getName]
  } else {
    lappend refill_buffer [$inst getName]
  }
}
if {[llength $write_queue] != 4 || [llength $refill_buffer] != 4} {
  utl::error FLW 911 "expected four write-queue and four refill macros, found [llength $write_queue] and [llength $refill_buffer]"
}

# Size the macro span
# Each pair faces its pins into a shared channel with rows for the pin logic and hold buffers.
# Pairs stand back to back with only their halos between them.
set master [[$block findInst [lindex $write_queue 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set pin_channel 10.368
set back_gap 4.32
set pair [expr {2 * $width + $pin_channel}]
set span [expr {4 * $pair + 3 * $back_gap}]

# Centre the span on the die and in the strip
set die [$block getDieArea]
set slice_master [[ord::get_db] findMaster rsm_slice]
set outline [top_outline [expr {double([$slice_master getWidth]) / $dbu}] [expr {double([$slice_master getHeight]) / $dbu}] \
  $::env(SLICE_CHANNEL) $::env(BAND_ROWS) $::env(STRIP_HEIGHT)]
lassign [dict get $outline strip] strip_bottom strip_top
set x [snap_up [expr {double([$die xMax]) / $dbu / 2 - $span / 2}] $::site_step]
# The pins stand 0.108 um above the lower edge at a 0.096 um pitch, and the M4 tracks at 0.012 um
# plus multiples of 0.048 um. A lower edge on a multiple of 2.16 um (rows and M4 tracks together)
# puts every pin on a track. Off-track pins left the detailed router without a path (DRT-0255).
set y [expr {round(($strip_bottom + $strip_top - $height) / 2 / 2.16) * 2.16}]
puts "Macro span [format %.3f $span] um from x [format %.3f $x], y [format %.3f $y]"

# Place the refill return buffer west of the centre and the write-combining queue east of it
# MY faces the pins east and R0 faces them west, so each pair shares one channel.
foreach name [concat [lsort -dictionary $refill_buffer] [lsort -dictionary $write_queue]] orient {MY R0 MY R0 MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "Placed $name at [format {%.3f %.3f} $x $y] $orient"
  if {$orient eq "MY"} {
    set x [snap_up [expr {$x + $width + $pin_channel}] $::site_step]
  } else {
    set x [snap_up [expr {$x + $width + $back_gap}] $::site_step]
  }
}
