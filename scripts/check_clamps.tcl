#!/usr/bin/env tclsh
# Clamp netlist check

# Start OpenSTA on this file, with the arguments passed through the environment
if {[info commands link_design] eq ""} {
  set usage "Usage: scripts/check_clamps.tcl NETLIST \[--slice-lib LIBERTY\]"
  set netlist ""
  set slice_lib ""
  for {set i 0} {$i < $argc} {incr i} {
    set arg [lindex $argv $i]
    switch -- $arg {
      --slice-lib {
        incr i
        set slice_lib [lindex $argv $i]
      }
      -h - --help {
        puts $usage
        exit 0
      }
      default {
        if {$netlist ne "" || [string match -* $arg]} {
          puts $usage
          puts "CLAMP-CHECK FAIL"
          exit 1
        }
        set netlist $arg
      }
    }
  }
  if {$netlist eq ""} {
    puts $usage
    puts "CLAMP-CHECK FAIL"
    exit 1
  }
  set root [file dirname [file dirname [file normalize [info script]]]]
  if {$slice_lib eq ""} {
    set slice_lib [file join $root build orfs results asap7 rsm_slice base rsm_slice_slow.lib]
  }
  set ::env(CLAMP_CHECK_NETLIST) [file normalize $netlist]
  set ::env(CLAMP_CHECK_SLICE_LIB) [file normalize $slice_lib]
  set ::env(CLAMP_CHECK_ROOT) $root
  if {[catch {exec sta -no_splash -no_init -threads 1 -exit [file normalize [info script]] >@ stdout 2>@ stderr} message]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      puts "clamp-check: cannot run OpenSTA: $message"
      puts "CLAMP-CHECK FAIL"
    }
    exit 1
  }
  exit 0
}

proc note {message} {
  puts "clamp-check: $message"
}

proc give_up {message} {
  note $message
  puts "CLAMP-CHECK FAIL"
  exit 1
}

set netlist $::env(CLAMP_CHECK_NETLIST)
set slice_lib $::env(CLAMP_CHECK_SLICE_LIB)
set root $::env(CLAMP_CHECK_ROOT)
set clamp_pattern {^AND2x[0-9]+_ASAP7_75t_(R|L|SL)$}
set port_buffer_pattern {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$}

# Read the libraries
# Every corner holds the same cells and pins, so the typical views are enough for connectivity.
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set, so the ASAP7 libraries cannot be found"
}
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_*_RVT_TT_* asap7sc7p5t_*_LVT_TT_* asap7sc7p5t_*_SLVT_TT_*]]
lappend libraries [file join $lib_dir fakeregfile_64x64.lib] $slice_lib
foreach library $libraries {
  if {![file readable $library]} {
    give_up "cannot read $library"
  }
}
suppress_msg 1212 1110 1114
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "cannot read $library: $message"
  }
}
note "read [llength $libraries] libraries, the slice from $slice_lib"

# Read and link the netlist
if {![file readable $netlist]} {
  give_up "cannot read $netlist"
}
if {[catch {read_verilog $netlist} message] || [catch {link_design -no_black_boxes rsm_top} message]} {
  give_up "cannot link rsm_top from $netlist: $message"
}
note "linked rsm_top from $netlist, [llength [get_cells *]] instances"

# List the slice outputs of the RTL
set rtl_file [file join $root rtl slice rsm_slice.sv]
if {[catch {open $rtl_file} channel]} {
  give_up "cannot read $rtl_file"
}
set rtl_text [read $channel]
close $channel
set rtl_outputs {}
foreach line [split $rtl_text "\n"] {
  if {![regexp {^\s*output\s} $line]} {
    continue
  }
  if {[regexp {^\s*output\s+logic\s+\[(\d+):0\]\s*(\w+)\s*,?\s*$} $line -> high name]} {
    dict set rtl_outputs $name [expr {$high + 1}]
  } elseif {[regexp {^\s*output\s+logic\s+(\w+)\s*,?\s*$} $line -> name]} {
    dict set rtl_outputs $name 0
  } else {
    give_up "cannot read the output declaration '[string trim $line]' in $rtl_file"
  }
}
if {[dict size $rtl_outputs] == 0} {
  give_up "no output found in $rtl_file"
}
note "[dict size $rtl_outputs] outputs of rsm_slice in the RTL"

# Classify library cells
proc cell_kind {ref} {
  global cell_kinds clamp_pattern
  if {![info exists cell_kinds($ref)]} {
    set library_cell [get_lib_cells -quiet */$ref]
    if {$library_cell eq ""} {
      set cell_kinds($ref) other
    } elseif {[get_property $library_cell is_buffer]} {
      set cell_kinds($ref) buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set cell_kinds($ref) inverter
    } elseif {[regexp $clamp_pattern $ref]} {
      set cell_kinds($ref) and
    } else {
      set cell_kinds($ref) other
    }
  }
  return $cell_kinds($ref)
}

proc pins_of {object direction} {
  return [get_pins -quiet -of_objects $object -filter "direction == $direction"]
}

proc names_of {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Follow a net back through buffers and inverters to what drives it. The result is the kind
# of source (pin, port or none), its name and the number of inversions modulo 2.
proc source_of {pin} {
  set parity 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list none "an unconnected or constant pin [get_full_name $pin]" $parity]
    }
    set drivers [pins_of $net output]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] + [llength $ports] != 1} {
      return [list none "net [get_full_name $net] with [expr {[llength $drivers] + [llength $ports]}] drivers" $parity]
    }
    if {$ports ne ""} {
      return [list port "port [get_full_name $ports]" $parity]
    }
    set kind [cell_kind [ref_of $drivers]]
    if {$kind ne "buffer" && $kind ne "inverter"} {
      return [list pin [get_full_name $drivers] $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set pin [pins_of [get_cells -of_objects $drivers] input]
  }
  return [list none "a loop of buffers at [get_full_name $pin]" $parity]
}

# Follow a slice output forward through buffers and inverters. Each end is a list of kind,
# pin or port name, inversion parity, and for a port the loads beside it and its driver.
proc ends_of {start} {
  set ends {}
  set visited {}
  set frontier [list [list $start 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] pin parity
    set frontier [lrange $frontier 1 end]
    if {[dict exists $visited [get_full_name $pin]]} {
      lappend ends [list loop [get_full_name $pin] $parity]
      continue
    }
    dict set visited [get_full_name $pin] 1
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    set ports {}
    if {$net ne ""} {
      set loads [pins_of $net input]
      set ports [get_ports -quiet -of_objects $net]
    }
    if {[llength $loads] + [llength $ports] == 0} {
      lappend ends [list unloaded [get_full_name $pin] $parity]
      continue
    }
    foreach port $ports {
      if {[get_property $port direction] ne "output"} {
        lappend ends [list input_port [get_full_name $port] $parity]
        continue
      }
      lappend ends [list port [get_full_name $port] $parity [llength $loads] [ref_of $pin]]
    }
    foreach load $loads {
      set ref [ref_of $load]
      switch -- [cell_kind $ref] {
        buffer {
          lappend frontier [list [pins_of [get_cells -of_objects $load] output] $parity]
        }
        inverter {
          lappend frontier [list [pins_of [get_cells -of_objects $load] output] [expr {1 - $parity}]]
        }
        and {
          lappend ends [list clamp [get_full_name $load] $parity]
        }
        default {
          lappend ends [list other "[get_full_name $load] ($ref)" $parity]
        }
      }
    }
  }
  return $ends
}

# Find the slices
set slices [get_cells -quiet -filter "ref_name == rsm_slice" *]
set slice_names [lsort [names_of $slices]]
if {$slice_names ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  give_up "expected rsm_slice instances u_slice0 to u_slice3, found '$slice_names'"
}

# Follow every slice output
set violations {}
set unloaded_outputs {}
set clamp_inputs {}
set counts {}
foreach slice_name $slice_names {
  set slice [get_cells $slice_name]
  set index [string index $slice_name end]
  set seen {}
  foreach pin [pins_of $slice output] {
    set pin_name [get_property $pin lib_pin_name]
    if {![regexp {^(\w+)(\[(\d+)\])?$} $pin_name -> base - bit]} {
      lappend violations "$slice_name/$pin_name: pin name not understood"
      continue
    }
    if {![dict exists $rtl_outputs $base]} {
      lappend violations "$slice_name/$pin_name: output not in the RTL"
      continue
    }
    dict set seen $pin_name 1
    set kind [expr {[string match trv_* $base] ? "traversal" : "clamped"}]
    dict incr counts "$slice_name $kind"
    set ends [ends_of $pin]

    if {$kind eq "traversal"} {
      # one port buffer, driving the matching top port and nothing else
      set expected "trv${index}_[string range $pin_name 4 end]"
      set reached {}
      foreach end $ends {
        lassign $end type name parity beside driver
        if {$type ne "port"} {
          lappend violations "$slice_name/$pin_name: traversal output reaches $type $name"
        } elseif {$name ne $expected} {
          lappend violations "$slice_name/$pin_name: traversal output reaches port $name, expected $expected"
        } elseif {$beside != 0 || ![regexp $port_buffer_pattern $driver] || $parity != 0} {
          lappend violations "$slice_name/$pin_name: port $name is driven by $driver with $beside other loads and inversion $parity"
        }
        if {$type eq "port"} {
          lappend reached $name
        }
      }
      if {[llength $reached] != 1} {
        lappend violations "$slice_name/$pin_name: traversal output reaches [llength $reached] ports"
      }
      continue
    }

    # every end is a clamp input
    foreach end $ends {
      lassign $end type name parity
      if {$type eq "clamp"} {
        set clamp [get_cells -of_objects [get_pins $name]]
        set other [pins_of $clamp input]
        set other [lsearch -inline -all -not -exact [names_of $other] $name]
        if {[llength $other] != 1} {
          lappend violations "$slice_name/$pin_name: clamp [get_full_name $clamp] has no single other input"
          continue
        }
        lassign [source_of [get_pins $other]] source_kind source source_parity
        lappend clamp_inputs [list "$slice_name/$pin_name" $other $source_kind $source $source_parity]
      } elseif {$type eq "unloaded"} {
        # An output that drives nothing brings no net into the always-on domain, so it is listed and passes.
        lappend unloaded_outputs "$slice_name/$pin_name"
      } else {
        lappend violations "$slice_name/$pin_name: reaches $type $name without a clamp"
      }
    }
  }

  # outputs of the RTL that the netlist lacks
  dict for {name width} $rtl_outputs {
    set bits [expr {$width == 0 ? [list $name] : {}}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    foreach bit $bits {
      if {![dict exists $seen $bit]} {
        lappend violations "$slice_name/$bit: RTL output missing from the netlist's slice pins"
      }
    }
  }
}

# Find the isolation enable, the source shared by most clamps
set sources {}
foreach input $clamp_inputs {
  lassign $input slice_pin other kind source parity
  dict incr sources [list $kind $source $parity]
}
if {[dict size $sources] == 0} {
  give_up "no clamp found on any slice output"
}
set enable ""
set enable_count 0
dict for {key count} $sources {
  if {$count > $enable_count} {
    set enable $key
    set enable_count $count
  }
}
lassign $enable enable_kind enable_pin enable_parity

# The enable must be a gate output with a register in its fan-in, and no tie cell
set enable_object ""
set enable_ref "no cell"
set enable_inputs {}
if {$enable_kind ne "pin"} {
  lappend violations "isolation enable: clamps share $enable_pin, not a cell output"
} else {
  set enable_object [get_pins $enable_pin]
  set enable_ref [ref_of $enable_object]
  set registers {}
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set registered 0
  foreach input [pins_of [get_cells -of_objects $enable_object] input] {
    lassign [source_of $input] kind source
    if {$kind eq "pin" && [dict exists $registers [get_full_name [get_cells -of_objects [get_pins $source]]]]} {
      set registered 1
      set source "register $source (net [get_full_name [get_nets -of_objects [get_pins $source]]])"
    }
    lappend enable_inputs $source
  }
  if {[string match TIE* $enable_ref]} {
    lappend violations "isolation enable: clamps share the tie cell $enable_pin"
  } elseif {!$registered} {
    lappend violations "isolation enable: $enable_pin has no register among its inputs ([join $enable_inputs {, }])"
  }
}
note "isolation enable: $enable_pin ($enable_ref) from [join $enable_inputs {, }], inversion $enable_parity, $enable_count clamp inputs"

# Every clamp must take the enable, or a copy of its gate with the same inputs
proc inputs_of {pin} {
  set sources {}
  foreach input [pins_of [get_cells -of_objects $pin] input] {
    lappend sources [lindex [source_of $input] 1]
  }
  return [lsort $sources]
}

set copies {}
dict for {key count} $sources {
  lassign $key kind source parity
  if {$kind eq "pin" && $source ne $enable_pin && $enable_object ne ""
      && [ref_of [get_pins $source]] eq $enable_ref && [inputs_of [get_pins $source]] eq [inputs_of $enable_object]} {
    dict set copies $source 1
    note "isolation enable copy: $source with the same inputs, $count clamp inputs"
  }
}
set clamp_cells {}
foreach input $clamp_inputs {
  lassign $input slice_pin other kind source parity
  dict incr clamp_cells [ref_of [get_pins $other]]
  if {$source ne $enable_pin && ![dict exists $copies $source]} {
    lappend violations "$slice_pin: clamp input $other comes from $source, not from the isolation enable"
  } elseif {$parity != $enable_parity} {
    lappend violations "$slice_pin: clamp input $other sees the isolation enable with inversion $parity"
  }
}
note "clamp cells: [join [lmap {ref count} $clamp_cells {string cat "$count $ref"}] {, }]"

# Report
foreach slice_name $slice_names {
  set clamped [expr {[dict exists $counts "$slice_name clamped"] ? [dict get $counts "$slice_name clamped"] : 0}]
  set traversal [expr {[dict exists $counts "$slice_name traversal"] ? [dict get $counts "$slice_name traversal"] : 0}]
  note "$slice_name: $clamped clamped output bits, $traversal traversal output bits checked"
}
note "[llength $clamp_inputs] clamp inputs in all"
foreach output $unloaded_outputs {
  note "unloaded slice output, no net into the always-on domain: $output"
}
if {[llength $violations] > 0} {
  foreach violation [lrange $violations 0 49] {
    note "violation: $violation"
  }
  if {[llength $violations] > 50} {
    note "[expr {[llength $violations] - 50}] more violations"
  }
  note "[llength $violations] violations"
  puts "CLAMP-CHECK FAIL"
  exit 1
}
puts "CLAMP-CHECK PASS"
exit 0
