# Top power grid, M8 and M9 from a bump array, VDDPLL kept apart

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# Rails and straps of the top's own rows, cut at the partitions and memories
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# Straps over the whole die, M7 reaching the partitions' M6 pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0 -nets {VDD VSS}

# The deck wants wider cut pitches between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions join at their M6 pins, memories at their M4 pins
define_pdn_grid -name partitions -macro -cells {csi_partition} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# The PLL takes VDDPLL and VSS on M9 over its M8 pins, and its ring keeps the VDD straps away
define_pdn_grid -name pll -macro -cells {core_pll} -voltage_domains CORE -halo {8.0 8.0 8.0 8.0}
add_pdn_stripe -grid pll -layer M9 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 2.0 -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
