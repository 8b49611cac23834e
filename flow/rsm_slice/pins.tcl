# rsm_slice pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set width [expr { ([$die xMax] - [$die xMin]) / double($microns) }]
set middle [expr { $width / 2 }]

proc port_names { args } {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Traversal ports on the south edge
# Port 0 takes the west half and port 1 the east half, as the pipeline stage below lays them out.
set_io_pin_constraint -region bottom:0-$middle -pin_names [port_names trv_req0_* trv_rsp0_*]
set_io_pin_constraint -region bottom:$middle-$width -pin_names [port_names trv_req1_* trv_rsp1_*]

# Clock at the north centre
# The slice clock gate sits at the strip's south edge above the slice.
set_io_pin_constraint -region top:[expr { $middle - 1 }]-[expr { $middle + 1 }] -pin_names clk

# Engine, reset and scan ports on the north edge
# Reset, scan and every engine signal come from the strip to the north, across the channel.
set_io_pin_constraint -region top:* -pin_names [port_names rst_n scan_* cfg_* evt_* idle spill_* fill_*]
