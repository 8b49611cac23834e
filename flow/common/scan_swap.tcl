# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Swap every flop for its scan twin
# The scan input is looped to the flop's own output until the chains are stitched, so that
# no pin floats and no placeholder cells are placed.
set swapped 0
set kept {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # Keep the reset synchronizers and the first stage of each synchronizer out of the chains
  # No scan flop has an asynchronous reset, and a first stage must feed its second stage alone,
  # so both stay plain flops and are listed.
  if { [regexp {^DFFASRHQN} $master_name] || [string match *sync_stage1* [$inst getName]] } {
    lappend unscanned "[$inst getName] ($master_name)"
    continue
  }
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size flavour] } {
    if { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Scan flops swapped: $swapped"
puts "Flops left out of the chains: [llength $unscanned]"
foreach entry $unscanned {
  puts "  $entry"
}

# Stop on flops without a scan twin
if { [llength $kept] } {
  utl::error FLW 900 "flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}

# Report the scan netlist area
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } continue
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
}
set microns [$block getDbUnitsPerMicron]
puts [format "Scan netlist standard cell area: %.1f um2" [expr { $area / double($microns * $microns) }]]
