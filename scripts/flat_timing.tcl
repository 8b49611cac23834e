# Flat timing of rsm_top with its slices

set start [clock seconds]

proc progress { message } {
  puts [format "flat-timing: %4d s %s" [expr { [clock seconds] - $::start }] $message]
}

proc stop { message } {
  puts "flat-timing: $message"
  puts "FLAT-TIMING ERROR"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    stop "$name is not set"
  }
  return $default
}

# Read the settings
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set slice_spef [setting FLAT_SLICE_SPEF]
set sdc [setting FLAT_SDC constraints/rsm_top/$mode.sdc]
set result_file [setting FLAT_RESULT /dev/null]
set slices [setting FLAT_SLICES "u_slice0 u_slice1 u_slice2 u_slice3"]
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { stop "FLAT_CORNER must be slow or fast, not $corner" }
}
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    stop "missing input $file"
  }
}
puts "flat-timing: mode $mode, corner $corner, SDC $sdc"

# Read the libraries of the corner
# The SRAM views are typical only and serve both corners, with the derate below.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
  if { ![file isfile $library] } {
    stop "missing library $library"
  }
  read_liberty $library
}
progress "[llength $libraries] libraries read"

# Link both levels
read_verilog $slice_netlist
read_verilog $top_netlist
if { [catch { link_design rsm_top } message] } {
  stop "link failed: $message"
}

# Stop on any cell without a timing view except taps, fill and decaps
set physical 0
set missing {}
foreach instance [get_cells -hierarchical *] {
  if { ![$instance is_leaf] || [$instance liberty_cell] ne "NULL" } {
    continue
  }
  set master [get_property $instance ref_name]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    incr physical
  } else {
    lappend missing "[get_full_name $instance] ($master)"
  }
}
if { [llength $missing] } {
  stop "[llength $missing] cells without a Liberty view, such as [join [lrange $missing 0 4] {, }]"
}
set found_slices [get_cells -quiet $slices]
if { [llength $found_slices] != [llength $slices] } {
  stop "expected slice instances $slices, found [llength $found_slices]"
}
foreach slice $slices {
  if { [get_property [get_cells $slice] ref_name] ne "rsm_slice" } {
    stop "$slice is not an rsm_slice"
  }
}
progress "[llength [get_cells -hierarchical *]] instances linked, $physical of them taps, fill or decaps"

# Annotate parasitics
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
read_parasitics
progress "parasitics read"

# Read the mode's constraints
# The slice SRAMs take the same 10% derate as in the slice's own constraints, which the top's
# SDC doesn't name. The SPEF is read again after the SDC, because OpenSTA times a load that the
# SDC sets after the parasitics wrongly until they are read again.
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  stop "reading $sdc failed: $message"
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_propagated_clock [all_clocks]
progress "constraints read"
read_parasitics
progress "parasitics read again"

# Count drivers without parasitics
# A driver with no load (a clock tree's dummy load, an unused input port) has no parasitics, so
# only loaded drivers count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  stop "no parasitic annotation report"
}
set loaded {}
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { [string match "Found * unannotated drivers*" $name] } {
    set listing 1
    continue
  }
  if { [string match "Found *" $name] } {
    set listing 0
  }
  if { !$listing || $name == "" } {
    continue
  }
  if { [get_pins -quiet $name] != "" } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif { [get_ports -quiet $name] != "" } {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name is neither a pin nor a port"
  }
  if { $net == "" } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] + [llength $ports] > 0 } {
    lappend loaded $name
  }
}
progress "$unannotated drivers without parasitics, [llength $loaded] of them with loads"
foreach name [lrange $loaded 0 20] {
  puts "flat-timing:   $name"
}

# Stop where a SPEF missed its level
# A few loaded drivers can lack parasitics, for example nets the extractor saw as one with their
# driver, but a count beyond a few hundred shows a SPEF that was written for another netlist or
# read at the wrong path.
set limit 200
if { [info exists ::env(FLAT_UNANNOTATED_LIMIT)] } {
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
}
if { [llength $loaded] > $limit } {
  stop "[llength $loaded] loaded drivers have no parasitics"
}

# Report the whole design
proc slack_figure { value } {
  if { $value > 1e20 || $value < -1e20 } {
    return "none"
  }
  return [format "%.1f" [expr { $value * 1e12 }]]
}

set rows {}
set negative 0
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  lappend rows [list $mode $corner $check all [slack_figure $worst] [slack_figure $total] "" ""]
  if { $worst < 0 } {
    incr negative
  }
  if { [slack_figure $worst] eq "none" } {
    stop "no $check path is timed, so the constraints clock nothing"
  }
}

progress "whole design timed"

# Write the worst paths beside the table
set paths_file "[file rootname $result_file].paths"
if { $result_file ne "/dev/null" } {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths_file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $paths_file
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 >> $paths_file
}

# Leaf pins on the net of a pin, across the hierarchy
proc net_leaf_pins { pin } {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_leaf] } {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

# Find whether a cell is a register, a buffer or a clamp
proc cell_kind { instance } {
  set cell [$instance liberty_cell]
  if { $cell eq "NULL" } {
    return other
  }
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin is_register_clock] } {
      return register
    }
  }
  if { [$cell is_buffer] || [$cell is_inverter] || [string match AND2* [$cell name]] } {
    return pass
  }
  return other
}

proc clock_pin { instance } {
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin is_register_clock] } {
      return $pin
    }
  }
}

# Follow loads through buffers and clamps to the registers that capture them
proc capture_clock_pins { loads } {
  set found {}
  for { set depth 0 } { $depth < 32 && [llength $loads] } { incr depth } {
    set next {}
    foreach pin $loads {
      set instance [$pin instance]
      switch [cell_kind $instance] {
        register { lappend found [clock_pin $instance] }
        pass {
          foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            foreach other [net_leaf_pins $output] {
              if { [$other is_load] } {
                lappend next $other
              }
            }
          }
        }
      }
    }
    set loads $next
  }
  return $found
}

# Follow a driver back through buffers to the register that launches it
proc launch_clock_pin { driver } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set instance [$driver instance]
    set kind [cell_kind $instance]
    if { $kind eq "register" } {
      return [clock_pin $instance]
    }
    set cell [$instance liberty_cell]
    if { $kind ne "pass" || !([$cell is_buffer] || [$cell is_inverter]) } {
      return ""
    }
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set driver ""
    foreach other [net_leaf_pins $input] {
      if { [$other is_driver] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      return ""
    }
  }
  return ""
}

# Mean clock arrival over a set of clock pins, midway between early and late
proc mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin [lsort -unique $pins] {
    if { $pin eq "" } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { [string is double -strict $late] && [string is double -strict $early] } {
      set total [expr { $total + ($late + $early) / 2.0 }]
      incr count
    }
  }
  return [expr { $count ? [format "%.1f" [expr { $total / $count }]] : "none" }]
}

proc worst_pin_slack { pins property } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Report the slice boundary
# The worst slack across the boundary is the worst slack at the first leaf pins past it: inside
# the slice for its inputs, in the top for its outputs. Every path through those pins crosses the
# boundary, because each has the boundary net as its only input.
foreach slice $slices {
  set groups {}
  foreach pin [get_pins $slice/*] {
    set name [get_name $pin]
    if { $name eq "clk" } {
      continue
    }
    set direction [get_property $pin direction]
    if { $direction eq "input" } {
      set group [expr { [string match fill_rsp_* $name] ? "fill_rsp" : "other_in" }]
    } else {
      set group [expr { [regexp {^(spill_|fill_req_)} $name] ? "spill_fill_req" : "other_out" }]
    }
    dict lappend groups $group $pin
  }
  foreach group {fill_rsp other_in spill_fill_req other_out} {
    set loads {}
    set launch {}
    foreach pin [dict get $groups $group] {
      set driver ""
      set into_slice [expr { $group in {fill_rsp other_in} }]
      foreach leaf [net_leaf_pins $pin] {
        set inside [string match "$slice/*" [get_full_name $leaf]]
        if { [$leaf is_driver] } {
          set driver $leaf
        } elseif { $inside == $into_slice } {
          lappend loads $leaf
        }
      }
      if { $driver ne "" } {
        lappend launch [launch_clock_pin $driver]
      }
    }
    set capture [capture_clock_pins $loads]
    set setup [worst_pin_slack $loads slack_max]
    set hold [worst_pin_slack $loads slack_min]
    foreach check {setup hold} {
      set slack [set $check]
      if { $slack eq "" } {
        lappend rows [list $mode $corner $check "$slice $group" none "" "" ""]
        continue
      }
      lappend rows [list $mode $corner $check "$slice $group" [format "%.1f" $slack] "" \
        [mean_arrival $launch] [mean_arrival $capture]]
      if { $slack < 0 } {
        incr negative
      }
    }
  }
}

progress "slice boundary timed"

# Print the table
puts ""
puts [format "%-6s %-5s %-6s %-26s %10s %12s %10s %10s" mode corner check paths "WNS ps" "TNS ps" \
  "launch ps" "capture ps"]
set lines {}
foreach row $rows {
  set line [format "%-6s %-5s %-6s %-26s %10s %12s %10s %10s" {*}$row]
  puts $line
  lappend lines $line
}
set handle [open $result_file w]
puts $handle [join $lines "\n"]
close $handle

if { $negative } {
  puts "flat-timing: $negative figures with negative slack"
  puts "FLAT-TIMING NEGATIVE SLACK"
  exit 2
}
puts "FLAT-TIMING NO NEGATIVE SLACK"
exit 0
