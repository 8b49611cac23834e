# Timing ECO on the routed database
# Only threshold-voltage swaps are made. The three flavours of a cell share one footprint and pin
# layout in this library, so every wire stays as routed. A detailed route of the whole slice took
# hours, and an incremental one after buffer insertion rerouted it from scratch.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_FINAL_REPORT_TCL)]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}

# Extract and read the parasitics for each corner
# One SPEF read once serves only the first corner, which leaves fast-corner hold a few
# picoseconds away from sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

proc eco_slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc eco_report {label} {
  puts "ECO $label: setup WNS [format %.1f [eco_slack max]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [eco_slack min]] ps, [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints"
}

eco_report "before"
set margin $::env(HOLD_SLACK_MARGIN)

# Record the masters
set block [ord::get_db_block]
set db [ord::get_db]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [$inst getMaster]
}

# Return the next flavour of a master, slower or faster, or an empty string
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
proc next_master {master step} {
  global flavours
  set name [$master getName]
  foreach flavour $flavours {
    if {[string match *$flavour $name]} {
      set index [expr {[lsearch $flavours $flavour] + $step}]
      if {$index < 0 || $index >= [llength $flavours]} {
        return ""
      }
      set found [[ord::get_db] findMaster [string range $name 0 end-[string length $flavour]][lindex $flavours $index]]
      return [expr {$found eq "NULL" ? "" : $found}]
    }
  }
  return ""
}

# Swap the cells of the failing paths, from the endpoint back to the launching register
# A setup path takes faster cells and a hold path slower ones, the launching register included.
# A swap stays only if it keeps the other check no worse than the floor.
proc swap_paths {kind target floor} {
  set block [ord::get_db_block]
  if {$kind eq "max"} {
    set step 1
    set other min
  } else {
    set step -1
    set other max
  }
  # Collect the paths first, since a swap invalidates the paths' objects
  # The endpoints are register or port pins, which no swap touches.
  set work {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set pins [[$path_end path] pins]
    set cells {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        if {[string match */CLK [get_full_name $pin]]} break
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
      }
    }

    # Take the clock gate of a gating check too
    # Its setup time falls with a faster flavour: 75.7 ps for ICGx1_ASAP7_75t_R on the last
    # slice's only failing path, where every other cell was already of the fastest flavour.
    if {$kind eq "max"} {
      set gate [sta::sta_to_db_inst [get_cells -quiet -of_objects [lindex $pins 0]]]
      if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
        set cells [linsert $cells 0 [$gate getName]]
      }
    }
    lappend work [list [lindex $pins 0] $cells]
  }

  set swaps 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      if {[get_property $endpoint slack_$kind] >= $target} break
      set inst [$block findInst $name]
      set next [next_master [$inst getMaster] $step]
      if {$next eq ""} continue
      set before [$inst getMaster]
      $inst swapMaster $next
      if {[eco_slack $other] < $floor} {
        $inst swapMaster $before
        continue
      }
      incr swaps
    }
  }
  return $swaps
}

# Speed up the setup paths
# Setup is repaired to 2 ps, so that a path left at a fraction of a picosecond does not turn on
# sign-off's own rounding.
set setup_target 2.0
set hold_floor [expr {min($margin, [eco_slack min])}]
for {set round 1} {$round <= 10 && [eco_slack max] < $setup_target} {incr round} {
  set swaps [swap_paths max $setup_target $hold_floor]
  puts "ECO setup round $round: $swaps swaps, setup WNS [format %.1f [eco_slack max]] ps"
  if {$swaps == 0} break
}

# Slow down the hold paths
set setup_floor [expr {min($setup_target, [eco_slack max])}]
for {set round 1} {$round <= 10 && [eco_slack min] < $margin} {incr round} {
  set swaps [swap_paths min $margin $setup_floor]
  puts "ECO hold round $round: $swaps swaps, hold WNS [format %.1f [eco_slack min]] ps"
  if {$swaps == 0} break
}

# Check that every changed cell kept its footprint and pin layout
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set changed 0
set swaps [open $::env(RESULTS_DIR)/6_1_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set old $master_before([$inst getName])
  set new [$inst getMaster]
  if {$old eq $new} continue
  incr changed
  puts $swaps [list [$inst getName] [$new getName]]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || [pin_shapes $old] ne [pin_shapes $new]} {
    utl::error FLW 960 "[$inst getName] changed from [$old getName] to [$new getName], whose footprint differs"
  }
}
if {[array size master_before] != [llength [$block getInsts]]} {
  utl::error FLW 961 "the ECO added or removed cells"
}
close $swaps
puts "ECO: $changed cells changed flavour, wires unchanged"
eco_report "after"

# Make the swaps on a fresh copy of the routed database
# Extraction dropped the router's patch wires from the database in memory.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_route.odb
set routed_block [[$routed getChip] getBlock]
set file [open $::env(RESULTS_DIR)/6_1_eco_swaps.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 962 "ECO swap of $name to $master_name: no such cell or master"
  }
  $inst swapMaster $master
}
close $file

# Connect what the level's own hook names, on the database written
if {[env_var_exists_and_non_empty ECO_SUPPLY_TCL]} {
  source $::env(ECO_SUPPLY_TCL)
}

# Grow the M4 pads of the macro power vias
source [file join [file dirname [info script]] power_vias.tcl]
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: swaps written to 6_1_fill.odb"
