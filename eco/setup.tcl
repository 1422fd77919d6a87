set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1

# The ECO reads and writes its own build folder, and never the base revision's.
set build_dir $::env(ECO_DIR)

proc load_eco_stage {name} {
    global build_dir platform
    read_db $build_dir/$name.odb
    read_sdc constraints/func_b.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M2-M7

    # As in the base flow, the scan enable and chain inputs are left free, so that one session sees the
    # shift paths for hold too.
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
    set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { get_ports "scan_in\[$chain\]" }]
    set_input_delay {*}[at_mean_arrival clk] -min 0 $core_chains
    set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[16]}]
}

# PARASITICS
# Nets are estimated first, and the extraction of the base revision then replaces the estimate on every net
# that it names: sign-off's per corner when SPEF_DIR names a sign-off run, else the flow's own. Nets that the
# ECO made keep the estimate until they are routed.
proc signoff_parasitics {} {
    expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""}
}

proc read_parasitics {} {
    global build_dir
    estimate_parasitics -placement
    if {[signoff_parasitics]} {
        read_spef -corner slow $::env(SPEF_DIR)/SS.spef
        read_spef -corner fast $::env(SPEF_DIR)/FF.spef
    } else {
        read_spef $build_dir/base.spef
    }
}

# Transitions are repaired to 100 ps, 10 ps inside the limit, because the changed nets are routed again after
# the ECO and the new delay cells are timed here without wires.
set slew_target 100

# CHANGE LISTS
# Each stage lists the instances that it added, resized or moved, so that placement can lock the rest and
# routing can find the nets whose pins changed.
proc write_changes {stage changes} {
    global build_dir
    set file [open $build_dir/$stage.changes w]
    foreach {kind name} $changes {
        puts $file "$kind $name"
    }
    close $file
}

proc read_changes {} {
    global build_dir
    set changes {}
    foreach path [lsort [glob -nocomplain $build_dir/*.changes]] {
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            if {$line ne ""} {
                lappend changes {*}$line
            }
        }
        close $file
    }
    return $changes
}

proc changed_instances {changes} {
    set names {}
    foreach {kind name} $changes {
        dict set names $name $kind
    }
    return $names
}

# CHECKS
# Hold slack and transition misses at each corner, read by the stages before and after their work.
proc report_eco_timing {label} {
    global corners
    foreach corner $corners {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                -format end -slack_max 0
        }
        set hold_misses [regexp -all -line {\(VIOLATED\)$} $text]
        with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner}
        set slew_misses [regexp -all -line {\(VIOLATED\)$} $text]
        puts "ECO $label $corner: $hold_misses hold misses, $slew_misses pins over the transition limit"
        report_check_types -min_delay -max_delay -scenes $corner
    }
}
