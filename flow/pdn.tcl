# Power grid of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl

# Supply pins by domain
rid_supply_nets
rid_connect_supplies

# Domains
set_voltage_domain -name CORE -power VDD_AO -ground VSS
set_voltage_domain -name RIM -region RIM -power VDD_RIM -ground VSS

# Grids, one a domain
# Vias between M6 and M7 and between M8 and M9 get wider cut pitches than pdngen picks, because
# its default arrays break the kit's cut spacing there.
# The always-on mesh has a 5.4 um pitch on M8 and M9, because the east strip draws its current from the
# south strip's bumps over about 130 um of M9, which dropped 3.4% at the peak workload at twice that pitch.
# The switched mesh is the design's setting (RID_RIM_MESH in config.mk), at the same pitch.
set mesh [dict create \
  ao_grid {-width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0} \
  rim_grid $::env(RID_RIM_MESH)]
foreach {grid domain} {ao_grid CORE rim_grid RIM} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid $grid -layer M8 {*}[dict get $mesh $grid]
  add_pdn_stripe -grid $grid -layer M9 {*}[dict get $mesh $grid]
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# SRAM grid
# The SRAM supply pins run across the macro on M4, and the M5 straps of the switched grid pass over
# it, so the macro grid needs vias only.
define_pdn_grid -name sram_grid -voltage_domains RIM -macro -cells {fakeram_256x128 fakeram_256x64}
add_pdn_connect -grid sram_grid -layers {M4 M5}
