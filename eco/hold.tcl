source eco/setup.tcl
load_eco_stage 1_transition
set block [ord::get_db_block]

# Nets split by the transition stage keep their old extraction here, which overstates the delay into the new
# buffer. The finish stage times them on their new wires.
read_parasitics
report_eco_timing before

# HOLD TARGET
# The constraints carry the 10 ps uncertainty of revision B. On top of it each end is padded to the
# flow-to-sign-off correlation measured on the base layout, the most by which sign-off read an end worse
# than this timer did. With sign-off's own parasitics that was 4.7 ps at the fast corner and 10.5 ps at the
# slow one, all of it on paths from input ports, whose clock reference sign-off takes at each corner alone.
# With the flow's extraction it was 8.0 and 17.6 ps.
if {[signoff_parasitics]} {
    set hold_margins {fast 4.7 slow 10.5}
} else {
    set hold_margins {fast 8.0 slow 17.6}
}

# A padded end must keep 10 ps of setup slack at the slow corner. The smallest delay cell adds about 30 ps
# there, so an end with under 50 ps is left as it is and listed, and a second cell goes in only above that.
set setup_floor 10
set setup_needed 50

# The delay cells, tried in this order. The plain buffer adds about as much as HB1 and comes first, because it
# drives an SRAM pin within the transition limit, where HB1 gave 121 to 125 ps at sign-off.
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells

# Ends under the margin at either corner, each with the most that it lacks.
proc short_ends {} {
    set ends {}
    dict for {corner margin} $::hold_margins {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
                -format end -slack_max $margin
        }
        foreach {line name slack} [regexp -all -inline -line {^(\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
            set lack [expr {$margin - $slack}]
            if {![dict exists $ends $name] || $lack > [dict get $ends $name]} {
                dict set ends $name $lack
            }
        }
    }
    return $ends
}

# What an end still lacks of the margin at its worse corner; 0 or less once it meets both.
proc hold_lack {end} {
    set lack -1e9
    dict for {corner margin} $::hold_margins {
        with_output_to_variable text {
            report_checks -to $end -path_delay min -scenes $corner -format end
        }
        if {[regexp -line {\s(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
            set lack [expr {max($lack, $margin - $slack)}]
        }
    }
    return $lack
}

proc end_point {end} {
    if {[get_property $end is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $end]]
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        lassign [[sta::sta_to_db_pin $end] getAvgXY] found x y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# HOLD REPAIR
# Each short end gets a delay cell in front of its own pin, the first in the list that brings it to the
# margin while setup keeps its floor and the pin stays under the transition target. Where the last is not
# enough, a second cell goes in front of the first, and a third in front of that.
set changes {}
set padded 0
set cells 0
set short {}
set ends [short_ends]
puts "[dict size $ends] ends under the hold margin"
dict for {name lack} $ends {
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
    set load $end
    set chain {}
    while {[llength $chain] < 3} {
        set buffer [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load \
            -location [end_point $end] -buffer_name eco_hold -net_name eco_hold]]
        lappend chain $buffer
        set chosen [lindex $delay_cells 0]
        foreach cell $delay_cells {
            if {$cell ne [get_property [get_cells $buffer] ref_name]} {
                replace_cell $buffer $cell
            }
            if {[get_property $end slack_max] < $setup_floor} {
                break
            }
            if {[get_property $end slew_max] > $slew_target} {
                continue
            }
            set chosen $cell
            if {[hold_lack $end] <= 0} {
                break
            }
        }
        if {$chosen ne [get_property [get_cells $buffer] ref_name]} {
            replace_cell $buffer $chosen
        }
        if {[hold_lack $end] <= 0 || [get_property $end slack_max] < $setup_needed} {
            break
        }
        set load [get_pins $buffer/A]
    }
    foreach buffer $chain {
        lappend changes added $buffer
    }
    incr padded
    incr cells [llength $chain]
    set after [hold_lack $end]
    puts "padded $name with [lmap buffer $chain { get_property [get_cells $buffer] ref_name }]: short by\
        [format %.1f $lack] to [format %.1f $after] ps, setup [format %.1f $setup] to\
        [format %.1f [get_property $end slack_max]] ps"
    if {$after > 0} {
        lappend short $name
    }
}
set_dont_use $hold_cells
puts "hold repair: $padded ends padded with $cells delay cells, [llength $short] still short of the margin"

write_changes 2_hold $changes
save_stage 2_hold

# REPORTS
report_eco_timing after
foreach corner $corners {
    puts "CORNER $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end
}
