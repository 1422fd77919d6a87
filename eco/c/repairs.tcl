# TRANSITION REPAIR
# As in revision B's transition stage, a driver that can grow is resized to the weakest master of its
# function and threshold that brings its net and the nets into it under the target, and a driver that
# cannot, a port or a macro has its far loads split off behind a buffer. Clock nets belong to the frozen
# tree and are only reported.
proc drive_of {master} {
    if {![regexp {x(p?)(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> fraction digits]} {
        return 0
    }
    return [expr {$fraction eq "p" ? "0.$digits" : $digits}]
}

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

proc try_resize {instance net} {
    set master [get_property $instance ref_name]
    set inputs [lmap pin [get_pins -of_objects $instance -filter "direction == input"] {
        set input [get_nets -quiet -of_objects $pin]
        if {$input eq ""} continue
        set input
    }]
    foreach {candidate drive} [stronger_masters $master] {
        if {![replace_cell [get_full_name $instance] $candidate]} {
            continue
        }
        set worst [net_slew $net]
        foreach input $inputs {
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

proc pin_location {pin} {
    if {[get_property $pin is_port]} {
        lassign [[[ord::get_db_block] findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
    } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    }
    return [list $x $y]
}

# The loads farthest from the driver, half of them or the one load, move behind a buffer halfway between
# the driver and those loads. The buffer is legalized with the other new cells afterwards. Its net takes a
# name of its own kind, since a net named like an instance reads as that instance in a SPEF.
proc split_load {net driver} {
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach pin [concat [get_pins -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]] {
        lassign [pin_location $pin] x y
        lappend loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap load $far { lindex $load 0 }] \
        -location [list $x $y] -buffer_name eco_c_slew -net_name eco_c_slew_net]
    return [get_full_name $buffer]
}

# Up to three passes over the nets with a pin over the limit, since a split leaves its driver a shorter net
# that a resize may then mend. A net that revision B left over the limit is left to B's sign-off unless the
# ECO took it more than 0.5 ps further. BASE_OVER holds those nets with their worst slew.
proc repair_slews {base_over} {
    set left {}
    set as_base 0
    set resized 0
    set split 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set nets {}
        foreach name [nets_over_limit] {
            if {[dict exists $left $name]} {
                continue
            }
            set slew [net_slew [get_nets $name]]
            if {[dict exists $base_over $name] && $slew <= [dict get $base_over $name] + 0.5} {
                dict set left $name 1
                incr as_base
                continue
            }
            lappend nets $name
        }
        if {[llength $nets] == 0} {
            break
        }
        foreach name $nets {
            set net [get_nets $name]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} {
                set driver [get_ports -of_objects $net -filter "direction == input"]
            }
            set before [net_slew $net]
            if {[get_property $driver is_clock]} {
                puts "clock net $name left as it is: [format %.1f $before] ps"
                dict set left $name 1
                continue
            }
            if {![get_property $driver is_port] && ![get_property [get_property $driver instance] is_macro]} {
                set instance [get_property $driver instance]
                set master [get_property $instance ref_name]
                set candidate [try_resize $instance $net]
                if {$candidate ne ""} {
                    puts "pass $pass: resized [get_full_name $instance] $master to $candidate:\
                        [format %.1f $before] to [format %.1f [net_slew $net]] ps on $name"
                    incr resized
                    continue
                }
            }
            set buffer [split_load $net $driver]
            puts "pass $pass: split $name behind $buffer: [format %.1f $before] ps"
            incr split
        }
    }
    puts "transition repair: $resized drivers resized, $split loads split, $as_base nets left as revision B has\
        them, [llength [nets_over_limit]] nets still over the limit"
}

# HOLD REPAIR
# As in revision B's hold stage: each end short of the margin gets a delay cell in front of its own pin,
# the first in the list that brings it to the margin while setup keeps its floor and the pin stays under the
# transition target, and a second and third in front of the first where that is not enough. An end that B
# left short is padded only where the ECO took more than 0.1 ps more from it. A padded end must keep 10 ps
# of setup slack, and an end with under 50 ps is left as it is and listed, as in B.
proc hold_lack {end margins} {
    set lack -1e9
    dict for {corner margin} $margins {
        with_output_to_variable text {
            report_checks -to $end -path_delay min -scenes $corner -format end
        }
        if {[regexp -line {\s(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
            set lack [expr {max($lack, $margin - $slack)}]
        }
    }
    return $lack
}

proc pad_hold_ends {base_short margins} {
    set setup_floor 10
    set setup_needed 50
    set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
        HB4xp67_ASAP7_75t_R}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    unset_dont_use $::hold_cells
    set padded 0
    set cells 0
    set as_base 0
    set short {}
    dict for {name lack} [short_ends $margins] {
        if {[dict exists $base_short $name] && $lack <= [dict get $base_short $name] + 0.1} {
            incr as_base
            continue
        }
        set end [get_pins -quiet $name]
        if {$end eq ""} {
            set end [get_ports $name]
        }
        set setup [get_property $end slack_max]
        if {$setup < $setup_needed} {
            puts "left $name: [format %.1f $lack] ps short of the hold margin, setup [format %.1f $setup] ps"
            lappend short $name
            continue
        }
        lassign [pin_location $end] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set load $end
        set chain {}
        while {[llength $chain] < 3} {
            set buffer [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load \
                -location $location -buffer_name eco_c_hold -net_name eco_c_hold_net]]
            lappend chain $buffer
            set chosen [lindex $delay_cells 0]
            foreach cell $delay_cells {
                if {$cell ne [get_property [get_cells $buffer] ref_name]} {
                    replace_cell $buffer $cell
                }
                if {[get_property $end slack_max] < $setup_floor} {
                    break
                }
                if {[get_property $end slew_max] > $::slew_target} {
                    continue
                }
                set chosen $cell
                if {[hold_lack $end $margins] <= 0} {
                    break
                }
            }
            if {$chosen ne [get_property [get_cells $buffer] ref_name]} {
                replace_cell $buffer $chosen
            }
            if {[hold_lack $end $margins] <= 0 || [get_property $end slack_max] < $setup_needed} {
                break
            }
            set load [get_pins $buffer/A]
        }
        incr padded
        incr cells [llength $chain]
        set after [hold_lack $end $margins]
        puts "padded $name with [lmap buffer $chain { get_property [get_cells $buffer] ref_name }]: short by\
            [format %.1f $lack] to [format %.1f $after] ps, setup [format %.1f $setup] to\
            [format %.1f [get_property $end slack_max]] ps"
        if {$after > 0} {
            lappend short $name
        }
    }
    set_dont_use $::hold_cells
    puts "hold repair: $padded ends padded with $cells delay cells, $as_base ends left as revision B has them,\
        [llength $short] still short of the margin"
}
