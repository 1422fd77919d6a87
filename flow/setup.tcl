set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

# SETTINGS
# Revision A's values are the defaults; the speed grade's make file passes its own.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set flow_sdc [setting FLOW_SDC constraints/func.sdc]
set srams {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64}

# LIBRARY VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# Setup is closed at the slow corner. From hold repair on, a stage sets corners to {slow fast}, and the
# fast corner joins for hold. The SRAMs have one view, which serves both corners.
if {![info exists corners]} {
    set corners {slow}
}
set corner_names {slow SS fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get $corner_names $corner]
    set views {}
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE AO OA} {
            lappend views $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        lappend views $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend views $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach sram $srams {
        lappend views $platform/lib/NLDM/$sram.lib
    }
    foreach view $views {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_sdc $::flow_sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The kit's clock wire value is 51 ohm/um, where the tree's M5 has 19.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M2-M7

    # Behind the tree the flow leaves the scan enable free, so that its buffer tree is held to the
    # transition limit, and times the chain inputs for hold as shift mode does. Sign-off holds both by
    # case analysis in each mode.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        unset_case_analysis [get_ports {scan_en scan_in[*]}]
        set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { get_ports "scan_in\[$chain\]" }]
        set_input_delay {*}[at_mean_arrival clk] -min 0 $core_chains
        set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[16]}]
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# The HB delay cells and the other xp cells stay barred until hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

# Hold repair with the delay cells, which are barred again once it ends, and with the plain buffers barred
# while it runs. Only ends under the margin are padded: by default the repair also pads ends that meet it,
# which cost some 2,000 delay cells a stage and no sign-off slack.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc free_hold_cells {} {
    unset_dont_use $::hold_cells
    set_dont_use {BUF*_ASAP7_75t_*}
}

proc bar_hold_cells {} {
    set_dont_use $::hold_cells
    unset_dont_use {BUF*_ASAP7_75t_*}
}

proc repair_hold {margin} {
    free_hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin 0 -hold_missed_only
    bar_hold_cells
}
