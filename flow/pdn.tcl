source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan.odb
read_constraints func
check_constrained
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn(m5_pitch) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn(m6_pitch) -offset 0.513

# M8 straps sit in the gaps between M6 pairs, so that stacked vias from M5 reach them without meeting M6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $pdn(top_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch $pdn(top_pitch) -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
# default via arrays here break the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 supply bars are strapped on M5
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $floorplan(macro_master) \
  -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
finish_stage 2_3_pdn.odb
