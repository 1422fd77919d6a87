# HOLD ENDPOINTS
# The worst hold endpoints of one mode at FF, on the routed database with sign-off's extracted parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach sram {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

foreach name {HOLD_DB HOLD_SPEF HOLD_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL hold endpoints: no file $::env($name)"
        exit 1
    }
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary
report_worst_slack -min
