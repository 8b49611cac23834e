# rsm_top power grid

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] .. .. scripts bump_map.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster rsm_slice]
set outline [top_outline [expr {double([$slice_master getWidth]) / $dbu}] [expr {double([$slice_master getHeight]) / $dbu}] \
  $::env(SLICE_CHANNEL) $::env(BAND_ROWS) $::env(STRIP_HEIGHT)]
lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $outline strip] strip_bottom strip_top

# Connect the supplies
connect_supplies

# Bound the switched grid
# pdngen draws a domain's grid only inside its region, so this region over the band and the slice
# row holds the VDD_RT straps. It stops 1 um short of the strip, the M9 end-to-end spacing, and is
# removed once the grid is built.
set rt_top [expr {$strip_bottom - 1.0}]
set rt_region [odb::dbRegion_create $block RT_GRID]
odb::dbBox_create $rt_region [expr {round($core_x0 * $dbu)}] [expr {round(($core_y0 - 0.7) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($rt_top * $dbu)}]

# Voltage domains
set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name PD_RT -region RT_GRID -power VDD_RT -ground VSS

# Strip rails and straps
# M6 carries no strap, because it holds most of the east-west crossing over the register files.
# The M5 to M8 stacks keep two rows of cuts to spare the M6 tracks under each M8 strap.
# M5 takes the slice's width and pitch, because at 0.12 um every 10.8 um the rails of the placed
# strip dropped 3.4% of VDD_AON. Its pairs sit between the M7 pairs. Under an M7 strap of the
# other net the M5 to M8 stacks can't be cut, and the strip's rails were left unconnected. The M7
# pairs share the M5 pitch, because the top routes almost no signal on M7 and its straps carry
# the current north and south between the M8 straps, beside the M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps keep their places against the register files, which are centred on the die: the
# M5 pairs fall 4.644 um and the M7 pairs 7.344 um west of the centre, modulo their pitch, as on
# the outline where pdngen first repaired every channel. The same offsets from the core edge on a
# wider die left two channels between register files unrepaired (PDN-0179).
set die_centre [expr {([lindex [dict get $outline die] 0] + [lindex [dict get $outline die] 2]) / 2.0}]
set m5_pitch 5.4
set m5_offset [expr {round(1000 * fmod($die_centre - $core_x0 - 4.644, $m5_pitch)) / 1000.0}]
set m7_pitch 5.4
set m7_offset [expr {round(1000 * fmod($die_centre - $core_x0 - 7.344, $m7_pitch)) / 1000.0}]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch $m7_pitch -offset $m7_offset

# Feed the rows beside the register files
# Between back-to-back register files the rows are narrower than the M5 pitch. pdngen's channel
# repair gave them straps 24 nm wide, which take no stack to M8, and their cells dropped 7 mV more
# than their neighbours. In a pin channel the rows end up to 4.4 um from the pattern's nearest
# strap of a net, and the cells at such an end dropped 3 mV more than those in the middle of the
# channel. A net whose pattern strap misses the narrow rows, or lies more than half the M5 pitch
# from an end of a channel's rows, gets a strap of its own there. An added strap keeps 0.144 um
# from the pattern's straps, because pdngen drops a strap set 0.072 um from one of the other net,
# and 0.1 um from the M7 straps, under which the stack to M8 can't be cut.
proc row_straps {first last target reach overlap core_x0 pitch offset m7_pitch m7_offset} {
  # List the pattern's straps around the rows
  set pattern {}
  set k0 [expr {int(floor(($first - $core_x0 - $offset) / $pitch)) - 1}]
  set k1 [expr {int(floor(($last - $core_x0 - $offset) / $pitch)) + 1}]
  for {set k $k0} {$k <= $k1} {incr k} {
    set centre [expr {$core_x0 + $offset + $pitch * $k}]
    lappend pattern [list [expr {$centre - 0.108}] VSS] [list [expr {$centre + 0.18}] VDD_AON]
  }
  set m7 {}
  set j0 [expr {int(floor(($first - $core_x0 - $m7_offset) / $m7_pitch)) - 1}]
  for {set j $j0} {$j <= $j0 + 2 + int(($last - $first) / $m7_pitch)} {incr j} {
    set left [expr {$core_x0 + $m7_offset + $m7_pitch * $j - 0.272}]
    lappend m7 [list $left [expr {$left + 1.472}]]
  }

  # Find the nets that the pattern misses
  set needed {}
  foreach net {VSS VDD_AON} {
    set covered 0
    foreach strap $pattern {
      lassign $strap left owner
      set distance [expr {max(0.0, $left - $target, $target - $left - 0.216)}]
      if {$owner eq $net && min($left + 0.216, $last) - max($left, $first) >= 0.1 && $distance <= $reach} {
        set covered 1
      }
    }
    if {!$covered} { lappend needed $net }
  }
  if {$needed eq {}} { return {} }

  # Place them nearest the target
  set best {}
  set best_distance 1e9
  foreach order [list $needed [lreverse $needed]] {
    set width [expr {0.36 * [llength $order] - 0.144}]
    for {set x [expr {$first - $width}]} {$x <= $last} {set x [expr {$x + 0.024}]} {
      set fits 1
      for {set i 0} {$i < [llength $order]} {incr i} {
        set left [expr {$x + 0.36 * $i}]
        if {min($left + 0.216, $last) - max($left, $first) < $overlap} { set fits 0 }
        foreach strap $pattern {
          set other [lindex $strap 0]
          if {$left < $other + 0.36 && $other < $left + 0.36} { set fits 0 }
        }
        foreach pair $m7 {
          lassign $pair m7_left m7_right
          if {$left < $m7_right + 0.1 && $m7_left < $left + 0.316} { set fits 0 }
        }
      }
      set distance [expr {abs($x + $width / 2 - $target)}]
      if {$fits && $distance < $best_distance} {
        set best [list $x $order]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 941 "no M5 strap fits the rows from [format %.3f $first] to [format %.3f $last] um"
  }
  return $best
}

set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  lappend regfiles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set regfiles [lsort -real -index 0 $regfiles]
foreach left [lrange $regfiles 0 end-1] right [lrange $regfiles 1 end] {
  set first [expr {[lindex $left 1] + $::env(MACRO_ROWS_HALO_X)}]
  set last [expr {[lindex $right 0] - $::env(MACRO_ROWS_HALO_X)}]
  if {$last - $first <= 1.0} {
    set targets [list [expr {($first + $last) / 2}] 1e9 0.07]
  } else {
    set targets [list $first [expr {$m5_pitch / 2}] 0.216 $last [expr {$m5_pitch / 2}] 0.216]
  }
  foreach {target reach overlap} $targets {
    set straps [row_straps $first $last $target $reach $overlap $core_x0 $m5_pitch $m5_offset $m7_pitch $m7_offset]
    if {$straps eq {}} continue
    lassign $straps x nets
    puts "M5 beside register files at [format %.3f $x] um: $nets"
    add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.144 -pitch $m5_pitch -number_of_straps 1 \
      -offset [expr {$x + 0.108 - $core_x0}] -nets $nets
  }
}

# Spread VDD_AON along the strip on M8
# The strip's VDD_AON bumps stand 100 um apart, so M8 carries the current east and west of each.
# Straps of the widest M8 at the wide-metal spacing fill the strip's height. VDD_AON takes three
# of every five, because VSS also reaches the strip on the M9 straps from the bumps over the
# slices, while VDD_AON has only the strip's own row of bumps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 15.0 -offset [expr {$strip_bottom - $core_y0 + 2.34}] \
  -nets {VDD_AON VSS VDD_AON VDD_AON VSS}

# Lay the strip's M9 under the bump pads
lassign [m9_stripe_settings $outline VDD_AON] m9_offset m9_nets
add_pdn_stripe -grid core -layer M9 -width $::m9_width -spacing [expr {$::m9_step - $::m9_width}] \
  -pitch [expr {2 * $::m9_step}] -offset $m9_offset -nets $m9_nets
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Switched band and slice row
define_pdn_grid -name switched -voltage_domains PD_RT -pins M9
add_pdn_stripe -grid switched -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid switched -layer M2 -width 0.018 -followpins
lassign [m9_stripe_settings $outline VDD_RT] m9_offset m9_nets
add_pdn_stripe -grid switched -layer M9 -width $::m9_width -spacing [expr {$::m9_step - $::m9_width}] \
  -pitch [expr {2 * $::m9_step}] -offset $m9_offset -nets $m9_nets
add_pdn_connect -grid switched -layers {M1 M2}
# Two cut columns a strap keep M3 to M8 open beside each stack. Stacks as wide as the 2 um
# straps left the traversal nets no M3 track out of the band, and the router ended on shorts.
add_pdn_connect -grid switched -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Slices
# The slice brings its VDD and VSS out on M8, and the switched grid's M9 lands on them.
define_pdn_grid -name slices -macro -cells rsm_slice -voltage_domains PD_RT -grid_over_boundary
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their M4 rails meet M5 straps of their own every 1.08 um, which climb to the strip's M8. The
# straps are 0.408 um wide, the widest pair that fits the pitch, for a fourth column of cuts. The
# stacks keep two rows of cuts, so the M6 tracks over the macros stay open for the crossing. The
# halo is 2 um on the pin edge and none on the back edge, where the strip's M5 passes between two
# macros 4.6 um apart.
foreach {grid orient halo} {regfiles_r0 R0 {2.0 2.0 0.0 2.0} regfiles_my MY {0.0 2.0 2.0 2.0}} {
  define_pdn_grid -name $grid -macro -cells fakeregfile_64x64 -orient $orient -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.408 -spacing 0.072 -pitch 1.08 -offset 0.5
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
}
