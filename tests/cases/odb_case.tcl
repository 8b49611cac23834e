# Bad databases for the layout checks

set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "odb-case: no database"
  exit 1
}
foreach name {CASE CASE_OUT} {
  if { ![info exists ::env($name)] } {
    puts "odb-case: $name is not set"
    puts "usage: CASE=NAME CASE_OUT=FILE openroad -exit -no_init -db SOURCE.odb tests/cases/odb_case.tcl"
    exit 1
  }
}
set case $::env(CASE)
set microns [$block getDbUnitsPerMicron]
set db [ord::get_db]
puts "odb-case: writing $case from [$block getName]"

switch $case {
  bank_turned {
    # Turn the west-most bank to R0, so its pins face the die edge
    set west ""
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]) } {
        set west $inst
      }
    }
    if { $west eq "" } {
      puts "odb-case: no macro to turn"
      exit 1
    }
    set origin [$west getLocation]
    $west setPlacementStatus PLACED
    $west setOrient R0
    $west setLocation {*}$origin
    puts "odb-case: [$west getName] turned to R0"
  }

  outline_square {
    # Give the slice the square die of the first routed runs, 126.468 x 126.9 um
    $block setDieArea [odb::new_Rect 0 0 [expr { round(126.468 * $microns) }] [expr { round(126.9 * $microns) }]]
    puts "odb-case: die set to 126.468 x 126.9 um"
  }

  utilization_high {
    # Add 1,000 um2 of buffers at the core centre, about 8% of the slice's free core
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    if { $master eq "NULL" } {
      puts "odb-case: no BUFx24_ASAP7_75t_R in the database"
      exit 1
    }
    set core [$block getCoreArea]
    set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
    set y [expr { ([$core yMin] + [$core yMax]) / 2 }]
    set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $microns / $microns }]
    set count [expr { int(ceil(1000.0 / $cell_area)) }]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master case_extra_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "odb-case: %d cells of %s added, %.1f um2" $count [$master getName] [expr { $count * $cell_area }]]
  }

  slvt_high {
    # Swap RVT and LVT cells to their SLVT twins until 40% of the cells are SLVT
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
        continue
      }
      incr cells
      if { [string match *_ASAP7_75t_SL $name] } {
        incr slvt
      }
    }
    set wanted [expr { int(ceil(0.40 * $cells)) }]
    set swapped 0
    foreach inst [$block getInsts] {
      if { $slvt >= $wanted } {
        break
      }
      set name [[$inst getMaster] getName]
      if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] } {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr slvt
        incr swapped
      }
    }
    puts "odb-case: $swapped cells swapped to SLVT, $slvt of $cells"
  }

  chain_cut {
    # Disconnect the scan input of the middle scan flop by name
    set flops {}
    foreach inst [$block getInsts] {
      if { [string match SDF* [[$inst getMaster] getName]] } {
        lappend flops [$inst getName]
      }
    }
    if { ![llength $flops] } {
      puts "odb-case: no scan flop"
      exit 1
    }
    set flops [lsort $flops]
    set flop [$block findInst [lindex $flops [expr { [llength $flops] / 2 }]]]
    [$flop findITerm SI] disconnect
    puts "odb-case: scan input of [$flop getName] disconnected"
  }

  channel_wide {
    # Move the east-most slice 6 um further east
    set east ""
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "rsm_slice" && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]) } {
        set east $inst
      }
    }
    if { $east eq "" } {
      puts "odb-case: no slice to move"
      exit 1
    }
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr { $x + 6 * $microns }] $y
    puts "odb-case: [$east getName] moved 6 um east"
  }

  no_cells {
    # Remove every standard cell, leaving the macros
    set removed 0
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "odb-case: $removed standard cells removed"
  }

  default {
    puts "odb-case: unknown case $case"
    exit 1
  }
}

write_db $::env(CASE_OUT)
puts "odb-case: wrote $::env(CASE_OUT)"
