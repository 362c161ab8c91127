#==============================================================================
# pdn.tcl: power grid of rails, straps and SRAM straps
#==============================================================================
source flow/settings.tcl
read_stage 2_floorplan

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid: M1 and M2 rails, M5 and M6 straps, M7 straps as supply pins
#------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 cuts stand 34 nm apart where the rules ask for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

#------------------------------------------------------------------------------
# SRAM grid: M5 straps on the macros' M4 supply bars
#------------------------------------------------------------------------------
define_pdn_grid -name rams -macro -cells {fakeram7_.*} -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid rams -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

write_stage 3_pdn
