# Vinca-RSM power intent
upf_version 2.1
set_scope /

# Supply ports and nets
# The chip's power controller switches VDD_RT outside the block, so the block holds no power
# switch and its VDD_RT port can be off.
create_supply_port VDD_AON -direction in
create_supply_port VDD_RT -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AON
create_supply_net VDD_RT
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_RT -ports VDD_RT
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_RT -function {power VDD_RT} -function {ground VSS}

# Always-on top
create_power_domain PD_AON -include_scope -supply {primary SS_AON}

# Switched slices and traversal port buffers
# The port buffers sit in the band of VDD_RT rows below the slices and drive the traversal
# pipeline, which switches with them.
create_power_domain PD_RT -supply {primary SS_RT} -elements {
  u_slice0 u_slice1 u_slice2 u_slice3
  u_trv0_in_buffer u_trv0_out_buffer
  u_trv1_in_buffer u_trv1_out_buffer
  u_trv2_in_buffer u_trv2_out_buffer
  u_trv3_in_buffer u_trv3_out_buffer
}

# Traversal ports
# Their driver and receiver, the traversal pipeline, are on VDD_RT too.
set_port_attributes -ports [find_objects . -pattern {trv*} -object_type port -direction in] -driver_supply SS_RT
set_port_attributes -ports [find_objects . -pattern {trv*} -object_type port -direction out] -receiver_supply SS_RT

# Pair each clamp gate with the slice output it isolates
# The clamps are AND2 gates already in the RTL (rsm_iso_clamp in each slice link), one for each
# bit. Their data inputs are concatenated from these ports in this order, most significant first.
# evt_spill is clamped but read by nothing in the top, so synthesis removes its clamps and the
# port needs no isolation.
set clamped_ports {
  spill_valid 1 spill_slot 6 spill_block 4 spill_data 256
  fill_req_valid 1 fill_req_slot 6 fill_req_block 4 fill_rsp_credit 1
  idle 1 evt_ops 2 evt_spill 1 evt_drop 1 evt_restart 2 evt_conflict 1 scan_out 4
}
set unread_ports {evt_spill}
set clamp_width 0
foreach {port width} $clamped_ports { incr clamp_width $width }
set isolated_ports {}
set clamp_cells {}
foreach slice {0 1 2 3} {
  set bit $clamp_width
  foreach {port width} $clamped_ports {
    if {$port in $unread_ports} {
      incr bit -$width
      continue
    }
    lappend isolated_ports u_slice$slice/$port
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
      incr bit -1
      set pin [expr {$width == 1 ? "u_slice$slice/$port" : "u_slice$slice/$port\[$i\]"}]
      lappend clamp_cells [list "gen_slice\[$slice\]/u_link/u_clamp/gen_bit\[$bit\]/u_and" $pin]
    }
  }
}

# Isolation
# The library has no isolation cells. The clamps stand in the always-on parent and force every
# slice output into the top to 0 while the sequencer asserts iso_en.
set_isolation iso_slice_outputs -domain PD_RT \
  -elements $isolated_ports \
  -applies_to outputs \
  -isolation_supply_set SS_AON \
  -clamp_value 0 \
  -isolation_signal iso_en -isolation_sense high \
  -location parent \
  -instance $clamp_cells

# Level shifting
# Both rails are 0.7 V.
set_level_shifter no_shift_rt -domain PD_RT -applies_to both -no_shift

# No retention: a power-down follows the retirement of every ray.

# Power states
add_power_state SS_AON -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_RT -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# Power state table
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_RT -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst rsm_pst -supplies {VDD_AON VDD_RT VSS}
add_pst_state run -pst rsm_pst -state {ON ON GND}
add_pst_state slices_off -pst rsm_pst -state {ON OFF GND}
