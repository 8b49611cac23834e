# Vinca-RSM power intent
upf_version 2.1
set_scope /

# Supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_RT
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_RT
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_RT -ports VDD_RT
connect_supply_net VSS -ports VSS

# Always-on top
create_power_domain PD_AON -include_scope
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS

# Switched slices and traversal port buffers
# The port buffers sit in the band of VDD_RT rows below the slices and drive the traversal pipeline, which switches with them.
create_power_domain PD_RT -elements {
  u_slice0 u_slice1 u_slice2 u_slice3
  u_trv0_in_buffer u_trv0_out_buffer
  u_trv1_in_buffer u_trv1_out_buffer
  u_trv2_in_buffer u_trv2_out_buffer
  u_trv3_in_buffer u_trv3_out_buffer
}
set_domain_supply_net PD_RT -primary_power_net VDD_RT -primary_ground_net VSS

# Traversal ports belong to the switched supply on both sides of the boundary
set_port_attributes -ports {trv*} -driver_supply PD_RT.primary -receiver_supply PD_RT.primary

# Isolation
# The library has no isolation cells. Every slice output that enters the top passes an AND2 clamp
# (rsm_iso_clamp) in the always-on parent, forced to 0 while iso_en is asserted. The clamps are
# already in the RTL, so the strategy names them instead of asking for new cells. The enable is the
# top's iso_en net, driven by the power sequencer.
set_isolation iso_slice_outputs -domain PD_RT \
  -applies_to outputs \
  -exclude_elements {u_slice0/trv* u_slice1/trv* u_slice2/trv* u_slice3/trv* u_trv0_out_buffer u_trv1_out_buffer u_trv2_out_buffer u_trv3_out_buffer} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal iso_en -isolation_sense high \
  -location parent \
  -instance {
    {gen_slice[0]/u_link/u_clamp data_out}
    {gen_slice[1]/u_link/u_clamp data_out}
    {gen_slice[2]/u_link/u_clamp data_out}
    {gen_slice[3]/u_link/u_clamp data_out}
  }

# No retention: a power-down follows the retirement of every ray.

# Power states
add_power_state PD_AON.primary -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_RT.primary -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# Power state table
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_RT -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst rsm_pst -supplies {VDD_AON VDD_RT VSS}
add_pst_state run -pst rsm_pst -state {ON ON GND}
add_pst_state slices_off -pst rsm_pst -state {ON OFF GND}
