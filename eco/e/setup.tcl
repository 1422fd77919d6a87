# MODES
# Revision E is timed at both corners in functional mode, with the scan enable and chain inputs left free
# as in B's stages so that the shift paths are seen too, and in capture mode. The functional scenes keep
# the corner names that the shared procedures use.
set capture_scenes {slow capture_slow fast capture_fast}
set mode_scenes {slow fast capture_slow capture_fast}

proc corner_views {process} {
    global platform srams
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
    return $views
}

proc load_mode_stage {name} {
    global build_dir platform capture_scenes
    read_db $build_dir/$name.odb
    set_mode func
    read_sdc constraints/func_b.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M2-M7
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
    set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { get_ports "scan_in\[$chain\]" }]
    set_input_delay {*}[at_mean_arrival clk] -min 0 $core_chains
    set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[16]}]

    read_sdc -mode capture constraints/capture_b.sdc
    foreach {corner scene} $capture_scenes {
        define_scene $scene -mode capture -liberty [corner_views [dict get $::corner_names $corner]]
    }
    set_mode func
}

# Sign-off's parasitics for every scene, without the networks of the nets that the ECO changed, which keep
# the estimate until they are routed.
proc read_mode_parasitics {} {
    global build_dir capture_scenes
    if {![signoff_parasitics]} {
        error "revision E's margins were measured on sign-off's parasitics: SPEF_DIR must name them"
    }
    set stale {}
    dict for {name kind} [changed_nets moved] {
        if {$kind ne "new"} {
            lappend stale $name
        }
    }
    estimate_parasitics -placement
    foreach {corner scene} $capture_scenes {
        set process [dict get $::corner_names $corner]
        set file [filter_spef $::env(SPEF_DIR)/$process.spef $build_dir/parasitics_$corner.spef $stale]
        read_spef -corner $corner $file
        read_spef -corner $scene $file
    }
}

# HOLD MARGINS
# The goal is 6 ps over the 10 ps uncertainty at sign-off. On top of it each end gets the most by which
# sign-off read an end of its kind worse than this session did on D1's layout with the same parasitics.
# Sign-off takes the clock reference of the input budgets at each corner alone, so ends reached from a
# port read up to 3.8 ps (FF) and 12.3 ps (SS) worse there, while ends reached from registers read at
# most 0.7 and 0.2 ps worse. Capture mode, against a timer that loads one mode and corner as sign-off
# does, read 3.7 and 11.3 ps worse on port ends and no worse on register ends. The spare flop and the new
# wires move that clock reference too: on E's first layout every port end read 0.3 to 0.4 ps worse at FF
# than on D1's, so port ends keep 0.4 ps more there.
set hold_goal 6.0
set hold_margins {
    port     {fast 10.2 slow 18.3}
    register {fast 6.7 slow 6.2}
}

proc scene_corner {scene} {
    expr {[string match *fast $scene] ? "fast" : "slow"}
}

proc path_start_kind {path} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        if {[get_full_name $start] in {rst_n presetn}} {
            return reset
        }
        return port
    }
    return register
}

proc path_margin {kind scene} {
    set class [expr {$kind eq "register" ? "register" : "port"}]
    dict get $::hold_margins $class [scene_corner $scene]
}

# Every end under its margin in the scenes given, with the most that it lacks and the kind of path that
# lacks it. A few paths an end are read, since a port path under its margin can hide behind a worse
# register path.
proc short_mode_ends {scenes} {
    set ends {}
    foreach scene $scenes {
        set limit [dict get $::hold_margins port [scene_corner $scene]]
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 3 -slack_max $limit] {
            set kind [path_start_kind $path]
            set lack [expr {[path_margin $kind $scene] - [get_property $path slack]}]
            if {$lack <= 0} {
                continue
            }
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $ends $name] || $lack > [lindex [dict get $ends $name] 0]} {
                dict set ends $name [list $lack $kind $scene]
            }
        }
    }
    return $ends
}

# What the paths to an end, or through the pins given, still lack of their margins in every scene; 0 or
# less once all meet.
proc paths_lack {option objects} {
    set lack -1e9
    foreach scene $::mode_scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene $option $objects -group_path_count 3 \
                -endpoint_path_count 3] {
            set margin [path_margin [path_start_kind $path] $scene]
            set lack [expr {max($lack, $margin - [get_property $path slack])}]
        }
    }
    return $lack
}

# The worst setup slack at the slow corner in both modes, of the paths to an end or through pins.
proc paths_setup {option objects} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay max -scenes {slow capture_slow} $option $objects \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# Ends under the goal in one scene, counted by the kind of their worst path.
proc count_under_goal {scene} {
    set counts [dict create port 0 register 0 reset 0]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::hold_goal] {
        dict incr counts [path_start_kind $path]
    }
    return $counts
}

# SLACK BY SCENE
proc report_mode_slack {label} {
    foreach scene $::mode_scenes {
        foreach {delay name} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            puts [format "ECO E %s %s: worst %s %.2f ps, %s to %s" $label $scene $name [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        set short [dict create port 0 register 0 reset 0]
        dict for {name entry} [short_mode_ends [list $scene]] {
            dict incr short [lindex $entry 1]
        }
        puts "ECO E $label $scene: under the goal of $::hold_goal ps [count_under_goal $scene]; short of the margins $short"
    }
}
