set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set srams {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64}

# LIBRARY VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# Setup is closed at the slow corner.
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_sdc constraints/func.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M2-M7
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# The HB delay cells and the other xp cells stay barred until hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
