source flow/setup.tcl
load_stage 4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the logic, and an M7 to M9 mesh on top whose M9 straps
# are the block's supply pins. M8 and M9 carry no signals, so their straps are drawn at 8.1 um, twice
# the bump pattern's density, and the M9 straps that the bumps feed stay where they were.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.1 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.1 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# Each SRAM has its supply on M4 stripes across its width, which the M5 straps of the core grid cross.
set tag_arrays fakeregfile_64x64
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells [join [lsearch -all -inline -exact -not $srams $tag_arrays] |] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

# A tag array draws nearly a data SRAM's power (4.7 mW in its Liberty view) on an 8.36 um width, which
# the core's M5 straps cross once or twice a rail. Its own M5 straps at 1.08 um take each M4 supply stripe
# up at seven or eight points.
define_pdn_grid -name tag_arrays -voltage_domains CORE -macro -cells $tag_arrays -grid_over_pg_pins
add_pdn_stripe -grid tag_arrays -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag_arrays -layers {M4 M5}
add_pdn_connect -grid tag_arrays -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}

save_stage 5_pdn
