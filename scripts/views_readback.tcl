# Hand-off views read back

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views-readback: $name is not set"
    exit 1
  }
  return $::env($name)
}
proc need { file } {
  if { ![file isfile $file] || [file size $file] == 0 } {
    puts "views-readback: missing $file"
    exit 1
  }
  return $file
}

set views [setting READBACK_VIEWS]
set corner [setting READBACK_CORNER]
set mode [setting READBACK_MODE]
set sdc [setting READBACK_SDC]
set kit [setting FLOW_HOME]/platforms/asap7
set process [dict get {slow SS fast FF typical TT} $corner]

# Read the physical views
read_lef [need $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [need $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need $kit/lef/fakeregfile_64x64.lef]
read_lef [need $views/rsm_slice/rsm_slice.lef]

# Read the timing views of the corner
# The register file's view is typical only and serves every corner, as in the top's SDC.
set lib_dir $kit/lib/NLDM
foreach vt {L R SL} {
  foreach library [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
    SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
    read_liberty [need $lib_dir/asap7sc7p5t_$library]
  }
}
read_liberty [need $lib_dir/fakeregfile_64x64.lib]
read_liberty [need $views/rsm_slice/rsm_slice_$corner.lib]

# Read the top's netlist, parasitics and constraints
read_verilog [need $views/rsm_top/6_final.v]
link_design rsm_top
puts "views-readback: linked [llength [get_cells *]] instances, [llength [get_cells -filter "ref_name == rsm_slice"]] slices"
read_spef [need $views/rsm_top/6_final.spef]
set ::clock_tree_built 1
read_sdc [need $sdc]
set_propagated_clock [all_clocks]
read_spef $views/rsm_top/6_final.spef

# Report timing
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
puts [format "views-readback: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
