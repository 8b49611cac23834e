# rsm_top static IR estimate

# Stop with a message and a non-zero exit status
proc fail { message } {
  puts "ir-estimate: FAIL: $message"
  exit 1
}

# Check the inputs
# Run through the top's flow (make top-ir-estimate) so that the kit's library lists are set.
foreach name {IR_ODB IR_SOURCES IR_OUT SLICE_VIEWS PLATFORM_DIR TOP_CONSTRAINTS TC_NLDM_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set nets {VDD_AON VDD_RT VSS}
set supply_volts 0.7
set regfile_mw 1.5
set slice_mw [expr { [info exists ::env(IR_SLICE_MW)] ? $::env(IR_SLICE_MW) : 33.3 }]
set input_activity [expr { [info exists ::env(IR_INPUT_ACTIVITY)] ? $::env(IR_INPUT_ACTIVITY) : 0.5 }]
set slice_lib [file join $::env(SLICE_VIEWS) rsm_slice_typical.lib]
set regfile_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
foreach file [concat $::env(IR_ODB) $::env(IR_SOURCES) $slice_lib $regfile_lib $::env(TC_NLDM_LIB_FILES)] {
  if { ![file exists $file] } {
    fail "no $file"
  }
}
file mkdir $::env(IR_OUT)

# Read the bump sources
# Each point of the sources table is a feed point on a bump pad's M9 straps.
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
set sources [dict create]
set net ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> net] } {
    dict set sources $net {}
    continue
  }
  if { $net eq "" } {
    continue
  }
  if { [regexp {^\s*\]} $line] } {
    set net ""
  } elseif { [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $line -> layer x y] } {
    dict lappend sources $net [list $layer $x $y]
  }
}
foreach net $nets {
  if { ![dict exists $sources $net] || [llength [dict get $sources $net]] == 0 } {
    fail "no source point for $net in $::env(IR_SOURCES)"
  }
  puts "Sources of $net: [llength [dict get $sources $net]] points"
}

# Read the typical views and the database
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $regfile_lib $slice_lib] {
  read_liberty $lib
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
puts "Estimating [$block getName] from $::env(IR_ODB)"
foreach net $nets {
  set db_net [$block findNet $net]
  if { $db_net eq "NULL" } {
    fail "the database has no net $net"
  }
  if { [llength [$db_net getSWires]] == 0 } {
    fail "net $net has no grid"
  }
}

# Time the functional mode with placement parasitics
read_sdc $::env(TOP_CONSTRAINTS)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] .. flow common layer_rc.tcl]
if { [info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne "" } {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Set the switching activity
# Every input but the clocks switches at the given fraction of its clock's rate, and OpenSTA
# carries the activity through the logic and the registers.
set_power_activity -input -activity $input_activity -duty 0.5

# Set the macro powers
# The slice's timing model carries no power, so each slice takes a stated figure.
set regfiles 0
set slices 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeregfile_64x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $regfile_mw * 1e-3 }]
    incr regfiles
  } elseif { $master eq "rsm_slice" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $slice_mw * 1e-3 }]
    incr slices
  }
}
if { $regfiles != 8 || $slices != 4 } {
  fail "expected 8 register files and 4 slices, found $regfiles and $slices"
}

# Sum the standard cells' power on each supply
report_power
set cell_mw [dict create VDD_AON 0.0 VDD_RT 0.0]
set unpowered 0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if { [[$db_inst getMaster] isBlock] } {
    continue
  }
  set power [$db_inst findITerm VDD]
  if { $power eq "NULL" || [$power getNet] eq "NULL" } {
    incr unpowered
    continue
  }
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set cell_mw [[$power getNet] getName] [expr { [dict get $cell_mw [[$power getNet] getName]] + 1e3 * $total }]
}
if { $unpowered > 0 } {
  fail "$unpowered standard cells have no supply net on VDD"
}
set cells_total [expr { [dict get $cell_mw VDD_AON] + [dict get $cell_mw VDD_RT] }]
if { !($cells_total > 0) } {
  fail "the power report gives no standard-cell power"
}
puts [format "Standard cells: %.2f mW on VDD_AON, %.2f mW on VDD_RT (input activity %.2f)" \
  [dict get $cell_mw VDD_AON] [dict get $cell_mw VDD_RT] $input_activity]
puts [format "Macros: %d register files at %.2f mW, %d slices at %.2f mW" $regfiles $regfile_mw $slices $slice_mw]

# Analyse each net from its bumps
set results {}
foreach net $nets {
  puts "Analysing $net"
  set ground [expr { $net eq "VSS" }]
  set volts [expr { $ground ? 0.0 : $supply_volts }]
  set_pdnsim_net_voltage -net $net -voltage $volts

  # Write the feed points with the footprint of one point step each
  set vsrc [file join $::env(IR_OUT) $net.vsrc]
  set file [open $vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $file [format "%.4f,%.4f,%.4f,%.3f" $x $y 2.5 $volts]
  }
  close $file

  set map [file join $::env(IR_OUT) $net.voltage.csv]
  file delete $map
  if { [catch { analyze_power_grid -net $net -vsrc $vsrc -voltage_file $map } message] } {
    fail "analysis of $net stopped: $message"
  }

  # Find the worst terminal in the voltage map
  if { ![file exists $map] } {
    fail "no voltage map for $net"
  }
  set file [open $map]
  gets $file header
  set worst ""
  set count 0
  while { [gets $file line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y voltage
    if { ![string is double -strict $voltage] } {
      fail "$map holds a line that can't be read: $line"
    }
    set drop [expr { $ground ? $voltage : $supply_volts - $voltage }]
    if { $worst eq "" || $drop > [lindex $worst 0] } {
      set worst [list $drop $instance $x $y]
    }
    incr count
  }
  close $file
  if { $count == 0 } {
    fail "the voltage map of $net is empty"
  }
  lassign $worst drop instance x y
  set line [format "IR %-8s worst %6.2f mV (%.3f%% of %.1f V) at %s (%.1f, %.1f) um, %d terminals" \
    $net [expr { 1e3 * $drop }] [expr { 100.0 * $drop / $supply_volts }] $supply_volts $instance $x $y $count]
  lappend results $line
  puts "Voltage map of $net: $map"
}

# Report the worst drop of each net
puts "IR estimate of [$block getName]:"
foreach line $results {
  puts $line
}
