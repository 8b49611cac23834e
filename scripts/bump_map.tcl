#!/usr/bin/env tclsh
# rsm_top bump map

source [file join [file dirname [file normalize [info script]]] .. flow rsm_top outline.tcl]

# Bump array and pads
# A micro-bump on a 50 um pitch is about 25 um across. It lands through a 20 um square pad on the
# M9 straps below it, so a bump is fed over that footprint and not at one point.
set ::bump_pitch 50.0
set ::pad_size 20.0
set ::point_step 2.5

# M9 straps
# Supply and VSS straps alternate at the widest M9 that the rules allow, with the wide-metal
# spacing between them. Sixteen straps make one bump pitch, so every pad covers the same three
# straps of each net. The first supply strap starts 0.562 um east of each bump column, which
# centres those six straps under the pad on the manufacturing grid.
set ::m9_width 2.0
set ::m9_step 3.125
set ::m9_phase 0.562

# Lay the bump array over the die
# The columns are centred on the die. The rows sit as near the centre as they can while no pad
# comes within a point step of the strip's south edge, because a pad across it would join two
# rails. Rows over the strip carry VDD_AON and VSS, the rest VDD_RT and VSS, in one checkerboard.
proc bump_array {outline} {
  lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $outline strip] strip_bottom strip_top
  set half [expr {$::pad_size / 2}]
  set columns [expr {int(floor(($die_x1 - $die_x0 - $::pad_size) / $::bump_pitch)) + 1}]
  set rows [expr {int(floor(($die_y1 - $die_y0 - $::pad_size) / $::bump_pitch)) + 1}]
  set x0 [expr {round(1000 * (($die_x0 + $die_x1) / 2 - ($columns - 1) * $::bump_pitch / 2)) / 1000.0}]
  set centred [expr {($die_y0 + $die_y1) / 2 - ($rows - 1) * $::bump_pitch / 2}]
  set y0 ""
  set lowest [expr {$die_y0 + $half}]
  set highest [expr {$die_y1 - $half - ($rows - 1) * $::bump_pitch}]
  for {set step 0} {$lowest + $step * 0.01 <= $highest + 1e-9} {incr step} {
    set candidate [expr {round(1000 * ($lowest + $step * 0.01)) / 1000.0}]
    set clear 1
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$candidate + $row * $::bump_pitch}]
      if {$y + $half > $strip_bottom - $::point_step && $y - $half < $strip_bottom + $::point_step} {
        set clear 0
      }
    }
    if {$clear && ($y0 eq "" || abs($candidate - $centred) < abs($y0 - $centred))} {
      set y0 $candidate
    }
  }
  if {$y0 eq ""} {
    error "no bump row offset keeps the pads off the strip edge at $strip_bottom"
  }
  set bumps {}
  set strip_rows 0
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $::bump_pitch}]
    if {$y - $half >= $strip_bottom && $y + $half <= $strip_top} {
      set supply VDD_AON
      incr strip_rows
    } elseif {$y + $half <= $strip_bottom} {
      set supply VDD_RT
    } else {
      error "bump row at y $y straddles the strip edge at $strip_bottom"
    }
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : $supply}]
      lappend bumps [list $net [expr {$x0 + $column * $::bump_pitch}] $y]
    }
  }
  if {$strip_rows == 0} {
    error "no bump row lies over the strip"
  }
  return $bumps
}

# List the M9 straps across the core
# Each strap is {left right kind}, where kind is supply or ground. The pattern is tied to the
# first bump column.
proc m9_straps {outline} {
  lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
  set first_column [lindex [lindex [bump_array $outline] 0] 1]
  set origin [expr {$first_column + $::m9_phase}]
  set first [expr {int(ceil(($core_x0 - $origin) / $::m9_step - 1e-9))}]
  set straps {}
  for {set n $first} {$origin + $n * $::m9_step + $::m9_width <= $core_x1 + 1e-9} {incr n} {
    set left [expr {round(1000 * ($origin + $n * $::m9_step)) / 1000.0}]
    lappend straps [list $left [expr {$left + $::m9_width}] [expr {$n % 2 ? "ground" : "supply"}]]
  }
  return $straps
}

# Find the pdngen offset and net order of the M9 straps
# pdngen counts the offset from the core's west edge to the first strap's centre line.
proc m9_stripe_settings {outline supply} {
  lassign [dict get $outline core] core_x0
  lassign [lindex [m9_straps $outline] 0] left right kind
  set nets [expr {$kind eq "supply" ? [list $supply VSS] : [list VSS $supply]}]
  return [list [format %.4f [expr {($left + $right) / 2 - $core_x0}]] $nets]
}

# Place source points on the straps of a bump's net under its pad
proc pad_points {outline bump} {
  lassign $bump net x y
  set kind [expr {$net eq "VSS" ? "ground" : "supply"}]
  set half [expr {$::pad_size / 2}]
  set steps [expr {int(round($::pad_size / $::point_step))}]
  set points {}
  foreach strap [m9_straps $outline] {
    lassign $strap left right strap_kind
    set centre [expr {($left + $right) / 2}]
    if {$strap_kind ne $kind || abs($centre - $x) > $half} continue
    for {set i 0} {$i < $steps} {incr i} {
      lappend points [list $centre [expr {$y - $half + ($i + 0.5) * $::point_step}]]
    }
  }
  if {[llength $points] == 0} {
    error "no $net strap under the pad at $x $y"
  }
  return $points
}

# Read a block's supply pin rectangles from its LEF
proc lef_supply_pins {lef layer} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set pins [dict create]
  set pin ""
  set supply 0
  set current ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply 0
      set current ""
      continue
    }
    if {$pin eq ""} continue
    regexp {^\s*LAYER\s+(\S+)} $line -> current
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set supply 1
      dict set pins $pin {}
    } elseif {$supply && $current eq $layer &&
              [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $pin [list $x0 $y0 $x1 $y1]
    }
  }
  return $pins
}

# Place the slice's source points where the top's M9 straps cross its M8 pins
# Points are in the slice's own coordinates, one at the middle of each crossing.
proc slice_points {outline pins slice_x slice_y} {
  set points [dict create]
  foreach {pin rectangles} $pins {
    set kind [expr {$pin eq "VSS" ? "ground" : "supply"}]
    set list {}
    foreach strap [m9_straps $outline] {
      lassign $strap left right strap_kind
      if {$strap_kind ne $kind} continue
      set left [expr {$left - $slice_x}]
      set right [expr {$right - $slice_x}]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$left < $x0 - 1e-6 || $right > $x1 + 1e-6} continue
        lappend list [list [expr {($left + $right) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    if {[llength $list] == 0} {
      error "no M9 strap crosses the slice's $pin pins"
    }
    dict set points $pin $list
  }
  return $points
}

# Write a [power] sources table
proc write_sources {path layer sources header} {
  set file [open $path w]
  foreach line $header { puts $file "# $line" }
  puts $file "\n\[power\]"
  foreach {net groups} $sources {
    puts $file "sources.$net = \["
    foreach {comment points} $groups {
      if {$comment ne ""} { puts $file "  # $comment" }
      foreach point $points {
        lassign $point x y
        puts $file [format {  ["%s", %.4f, %.4f],} $layer $x $y]
      }
    }
    puts $file "\]"
  }
  close $file
  puts "Wrote $path"
}

if {[info exists argv0] && [file tail $argv0] eq "bump_map.tcl"} {
  set usage "usage: bump_map.tcl SLICE_LEF CHANNEL BAND_ROWS STRIP_HEIGHT TOP_TOML SLICE_TOML SLICE_OFFSETS_DIR SLICE_INSTANCE"
  if {[llength $argv] != 8} {
    puts stderr $usage
    exit 1
  }
  lassign $argv lef channel band_rows strip_height top_toml slice_toml offsets_dir chosen
  set generator "Generated by scripts/bump_map.tcl from [file tail $lef] (channel $channel um, $band_rows band rows, strip $strip_height um). Do not edit."

  # Compute the outline from the slice abstract
  set file [open $lef]
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $file] -> width height]} {
    puts stderr "no SIZE in $lef"
    exit 1
  }
  close $file
  set outline [top_outline $width $height $channel $band_rows $strip_height]
  puts "Outline: die [join [lmap v [dict get $outline die] {format %.3f $v}]], strip [join [lmap v [dict get $outline strip] {format %.3f $v}]]"

  # Write the top's bumps
  set bumps [bump_array $outline]
  set sources [dict create]
  set counts [dict create]
  foreach bump $bumps {
    lassign $bump net x y
    dict lappend sources $net [format "%s bump at %.3f %.3f" $net $x $y] [pad_points $outline $bump]
    dict incr counts $net
  }
  puts "Bumps: [join [lmap {net count} $counts {format {%s %d} $net $count}] {, }]"
  set pad_note [format "Each %.0f um bump pad is fed at points %.1f um apart on the M9 straps of its net." $::pad_size $::point_step]
  write_sources $top_toml M9 [dict create VDD_RT [dict get $sources VDD_RT] VDD_AON [dict get $sources VDD_AON] \
    VSS [dict get $sources VSS]] [list $generator $pad_note]

  # Write the slice's sources at each slice's offset
  set pins [lef_supply_pins $lef M8]
  if {[dict size $pins] != 2 || ![dict exists $pins VDD] || ![dict exists $pins VSS]} {
    puts stderr "expected M8 pins VDD and VSS in $lef, found [dict keys $pins]"
    exit 1
  }
  file mkdir $offsets_dir
  set found 0
  foreach slice_x [dict get $outline slice_x] index {0 1 2 3} {
    set instance u_slice$index
    set points [slice_points $outline $pins $slice_x [dict get $outline slice_y]]
    set note [format "Sources of %s at (%.3f, %.3f), where the top's M9 straps cross the slice's M8 pins." \
      $instance $slice_x [dict get $outline slice_y]]
    set sources [dict create VDD [list "" [dict get $points VDD]] VSS [list "" [dict get $points VSS]]]
    write_sources [file join $offsets_dir rsm_slice.$instance.bumps.toml] M8 $sources [list $generator $note]
    puts "$instance: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points"
    if {$instance eq $chosen} {
      write_sources $slice_toml M8 $sources [list $generator $note \
        "This slice's offset, named on the command line, gave the largest static drop of the four."]
      set found 1
    }
  }
  if {!$found} {
    puts stderr "no slice instance $chosen"
    exit 1
  }
}
