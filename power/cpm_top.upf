# power domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_MOD -elements {u_chan0 u_chan1 u_chan2 u_chan3}

# isolation of the partition outputs
# The clamps already stand in the netlist as sg13g2_and2_1 cells (instance u_out/u_clamp in
# u_slice0 to u_slice3), so no cell is to be inserted for this strategy. OpenROAD has no
# command to mark existing isolation cells. The gates pass while clamps_open is high, and
# scan_mode also opens them, with both rails on.
set_isolation iso_mod_outputs -domain PD_MOD \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal clamps_open \
  -isolation_sense low \
  -location parent

# VDD_MOD is switched by a load switch on the board (rail_mod_en), so no power switch is
# declared. OpenROAD does not implement the supply and power state commands, so they are
# read only by tools that do.
if {[llength [info commands create_supply_net]] > 0} {

  # supply ports and nets
  create_supply_port VDD_AON -domain PD_AON
  create_supply_port VDD_MOD -domain PD_AON
  create_supply_port VSS -domain PD_AON

  create_supply_net VDD_AON -domain PD_AON
  create_supply_net VDD_MOD -domain PD_AON
  create_supply_net VSS -domain PD_AON
  create_supply_net VDD_MOD -domain PD_MOD -reuse
  create_supply_net VSS -domain PD_MOD -reuse

  connect_supply_net VDD_AON -ports VDD_AON
  connect_supply_net VDD_MOD -ports VDD_MOD
  connect_supply_net VSS -ports VSS

  set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
  set_domain_supply_net PD_MOD -primary_power_net VDD_MOD -primary_ground_net VSS

  # the clamps sit in the parent on the always-on rail
  set_isolation iso_mod_outputs -domain PD_MOD -update \
    -isolation_power_net VDD_AON \
    -isolation_ground_net VSS

  # power states
  add_port_state VDD_AON -state {ON_1V2 1.2}
  add_port_state VDD_MOD -state {ON_1V2 1.2} -state {OFF off}
  add_port_state VSS -state {GND 0.0}

  create_pst cpm_pst -supplies {VDD_AON VDD_MOD VSS}
  add_pst_state ON -pst cpm_pst -state {ON_1V2 ON_1V2 GND}
  add_pst_state STANDBY -pst cpm_pst -state {ON_1V2 OFF GND}
}
