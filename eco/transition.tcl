source eco/setup.tcl
load_eco_stage 0_base
set block [ord::get_db_block]

# PARASITICS
if {![signoff_parasitics]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/base.spef
}
read_parasitics
report_eco_timing before

proc net_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc nets_over_limit {} {
    set nets {}
    foreach corner $::corners {
        with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner}
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports $name]
            }
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    return [dict keys $nets]
}

proc drive_of {master} {
    if {![regexp {x(p?)(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> fraction digits]} {
        return 0
    }
    return [expr {$fraction eq "p" ? "0.$digits" : $digits}]
}

# The stronger masters of the same function and threshold that synthesis and repair may use, weakest first.
proc stronger_masters {master} {
    if {![regexp {^(.+?)x(p?\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_property $cell name]
        if {![regexp "^${family}x(p?\\d+)f?_ASAP7_75t_$vt\$" $name] || [get_property $cell dont_use]} {
            continue
        }
        if {[drive_of $name] > [drive_of $master]} {
            dict set found $name [drive_of $name]
        }
    }
    return [lsort -real -stride 2 -index 1 $found]
}

# A resize must not push the nets into the driver over the target either.
proc input_nets {instance} {
    lmap pin [get_pins -of_objects $instance -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set net
    }
}

proc try_resize {instance net} {
    set master [get_property $instance ref_name]
    foreach {candidate drive} [stronger_masters $master] {
        if {![replace_cell [get_full_name $instance] $candidate]} {
            continue
        }
        set worst [net_slew $net]
        foreach input [input_nets $instance] {
            set worst [expr {max($worst, [net_slew $input])}]
        }
        if {$worst <= $::slew_target} {
            return $candidate
        }
        set tried 1
    }
    if {[info exists tried]} {
        replace_cell [get_full_name $instance] $master
    }
    return ""
}

# Every load moves behind a new buffer beside the driver, so that the driver sees one short wire and one
# input. A split at the loads' midpoint left weak drivers (FAx1, AO221x2) with half the wire, and over the
# limit once routed.
proc split_load {net driver_point} {
    lassign $driver_point x y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads $port
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew -net_name eco_slew]
    return [get_full_name $buffer]
}

proc driver_point {driver} {
    if {[get_property $driver is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    }
    return [list $x $y]
}

# TRANSITION REPAIR
# Each net with a pin over the limit is repaired. A driver that can grow is resized to the weakest master
# that brings its net and the nets into it under the target. A driver at its largest size, a port or a macro
# keeps its size, and its loads move behind a buffer beside it. Clock nets belong to the frozen tree and
# are only reported.
# A split net keeps its old extraction in the timer until it is routed again, so each net is repaired once
# here, and the finish stage times the splits on their new wires.
set changes {}
set resized 0
set split 0
set nets [nets_over_limit]
puts "[llength $nets] nets over the transition limit"
foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set driver [get_ports -of_objects $net -filter "direction == input"]
    }
    set before [net_slew $net]
    if {[get_property $driver is_clock]} {
        puts "clock net $name left as it is: [format %.1f $before] ps"
        continue
    }
    if {![get_property $driver is_port]} {
        set instance [get_property $driver instance]
        if {![get_property $instance is_macro]} {
            set master [get_property $instance ref_name]
            set candidate [try_resize $instance $net]
            if {$candidate ne ""} {
                puts "resized [get_full_name $instance] $master to $candidate: [format %.1f $before] to\
                    [format %.1f [net_slew $net]] ps on $name"
                lappend changes resized [get_full_name $instance]
                incr resized
                continue
            }
        }
    }
    set setup [get_property $driver slack_max]
    set buffer [split_load $net [driver_point $driver]]
    puts "split $name behind $buffer: [format %.1f $before] ps, setup slack [format %.1f $setup] ps before"
    lappend changes added $buffer
    incr split
}
puts "transition repair: $resized drivers resized, $split loads split"

write_changes 1_transition $changes
save_stage 1_transition

# REPORTS
report_eco_timing after
report_check_types -max_slew -violators
