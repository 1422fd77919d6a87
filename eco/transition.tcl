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

# Whether a point lies on a macro, where no buffer can stand.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            return 1
        }
    }
    return 0
}

# The loads farthest from the driver, half of them or the one load, move behind a new buffer halfway
# between the driver and those loads. Where a macro covers that point, the buffer goes beside the driver
# and drives the long wire itself.
proc split_load {net driver_point} {
    lassign $driver_point driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        lassign [$bterm getFirstPinLocation] found x y
        lappend loads [list $port $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    if {[on_macro $x $y]} {
        set x $driver_x
        set y $driver_y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap load $far { lindex $load 0 }] \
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
# keeps its size, and its far loads are split off behind a buffer. Clock nets belong to the frozen tree and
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
