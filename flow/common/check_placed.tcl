# Placed design check

set failures {}

# Read the libraries and the placed database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "Checking [$block getName] in $::env(CHECK_ODB)"

# Read the constraints as written, the flow's or a mode's
# Any warning while they are read means a name that matches nothing or a command that failed.
set sdc_file $::env(SDC_FILE)
if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" } {
  set sdc_file $::env(CHECK_SDC)
}
tee -variable sdc_log -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "constraints: $line"
  }
}
puts "Constraints read from $sdc_file"

# Find unconstrained endpoints
set clean [tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock]]
if { !$clean } {
  foreach line [lrange [split [string trim $setup_log] "\n"] 0 20] {
    lappend failures "timing: $line"
  }
}
puts "Endpoints checked"

# Check the macros
set microns [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $macro } continue
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax] } {
      lappend failures "cell [$inst getName] overlaps macro [$macro getName]"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Check supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } continue
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] ni {POWER GROUND} } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on signal net [$net getName]"
    }
  }
}
puts "Supply pins checked: $supply_pins"

# Report
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "Placed design check failed: [llength $failures] problems"
  exit 1
}
puts "Placed design check passed"
