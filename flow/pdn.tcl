source flow/setup.tcl
load_stage 4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the logic, and an M7 to M9 mesh on top whose M9 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# Each SRAM has its supply on M4 stripes across its width, which the M5 straps of the core grid cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [join $srams |] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}

save_stage 5_pdn
