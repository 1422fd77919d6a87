# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7

# Flops are kept to cells with a scan twin (DFFHQN to SDFH), so plain DFFHQx4, latches, negative-edge and
# asynchronous flops are barred. The HB delay cells and the other xp cells stay barred until hold repair.
set barred {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty -dont_use $barred {*}$cell_libs
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
