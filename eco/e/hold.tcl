source eco/c/setup.tcl
source eco/c/repairs.tcl
source eco/e/setup.tcl
load_mode_stage 4_scan
read_base_record
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_mode_parasitics
report_mode_slack before
set states [cell_states]

# TRANSITIONS
repair_slews [read_base_list slew [parasitics_source]]

# DELAY CELLS
# As in B's hold stage: a padded end must keep 10 ps of setup slack at the slow corner, an end with less
# than 50 ps is left as it is and listed, and the plain buffer comes first because it drives an SRAM pin
# within the transition target.
set setup_floor 10
set setup_needed 50
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells

proc pins_slew {pins} {
    set worst 0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc pins_location {pins} {
    set points [lmap pin $pins { pin_location $pin }]
    lassign [centroid $points] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Delay cells in front of the load pins given, each the first in the list that brings the paths to the
# margins while setup keeps its floor and the pins stay under the transition target. Where the last is not
# enough, a second goes in front of the first, and a third in front of that.
proc pad_pins {loads option objects prefix} {
    global delay_cells setup_floor setup_needed slew_target
    set location [pins_location $loads]
    set chain {}
    while {[llength $chain] < 3} {
        set buffer [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads \
            -location $location -buffer_name $prefix -net_name ${prefix}_net]]
        lappend chain $buffer
        set chosen [lindex $delay_cells 0]
        foreach cell $delay_cells {
            if {$cell ne [get_property [get_cells $buffer] ref_name]} {
                replace_cell $buffer $cell
            }
            if {[paths_setup $option $objects] < $setup_floor} {
                break
            }
            if {[pins_slew $loads] > $slew_target} {
                continue
            }
            set chosen $cell
            if {[paths_lack $option $objects] <= 0} {
                break
            }
        }
        if {$chosen ne [get_property [get_cells $buffer] ref_name]} {
            replace_cell $buffer $chosen
        }
        if {[paths_lack $option $objects] <= 0 || [paths_setup $option $objects] < $setup_needed} {
            break
        }
        set loads [get_pins $buffer/A]
    }
    return $chain
}

proc chain_cells {chain} {
    lmap buffer $chain { get_property [get_cells $buffer] ref_name }
}

# CAPTURE LEGS
# In capture mode scan_mode selects each reset synchronizer's bypass, whose gates synthesis merged into the
# logic behind it. The bypass pins are the pins on the reset's buffered net whose cell also reads the
# synchronizer's output stage, and only they are padded, so that the functional next-state paths and the
# synchronizer's own reset pins keep their timing.
proc reset_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

set synchronizers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm RESETN] ne "NULL" && [regexp {^(.+)\.u_stage0$} [$inst getName] -> name]} {
        lappend synchronizers $name
    }
}
if {[llength $synchronizers] == 0} {
    error "no reset synchronizer found"
}

set leg_cells 0
foreach name [lsort $synchronizers] {
    set released [[[$block findInst $name.u_stage1] findITerm QN] getNet]
    lassign [port_behind [[[$block findInst $name.u_stage0] findITerm RESETN] getNet]] port
    set groups {}
    foreach net [reset_tree $port] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] eq $released} {
                    dict lappend groups [$net getName] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                    break
                }
            }
        }
    }
    if {[dict size $groups] == 0} {
        error "no bypass pin of $name on the $port tree"
    }
    dict for {net pins} $groups {
        set lack [paths_lack -through $pins]
        set setup [paths_setup -through $pins]
        puts [format "capture leg %s from %s on %s: %s, short by %.1f ps, setup %.1f ps" $name $port $net \
            [join [lmap pin $pins { get_full_name $pin }] " "] $lack $setup]
        if {$lack <= 0} {
            continue
        }
        set chain [pad_pins $pins -through $pins eco_e_reset]
        incr leg_cells [llength $chain]
        puts [format "padded the capture leg of %s with %s: short by %.1f to %.1f ps, setup %.1f to %.1f ps" $name \
            [chain_cells $chain] $lack [paths_lack -through $pins] $setup [paths_setup -through $pins]]
    }
}

# HOLD ENDS
# Every other end short of its margin gets a delay cell chain in front of its own pin. Ends reached from a
# reset are left to its capture leg.
set padded 0
set cells 0
set short {}
set ends [short_mode_ends $mode_scenes]
puts "[dict size $ends] ends short of the hold margins"
dict for {name entry} $ends {
    lassign $entry lack kind scene
    set end [get_pins -quiet $name]
    if {$end eq ""} {
        set end [get_ports $name]
    }
    if {$kind eq "reset"} {
        puts [format "left %s: %.1f ps short in %s on a path from a reset" $name $lack $scene]
        lappend short $name
        continue
    }
    set lack [paths_lack -to $end]
    if {$lack <= 0} {
        puts "met $name through earlier padding"
        continue
    }
    set setup [paths_setup -to $end]
    if {$setup < $setup_needed} {
        puts [format "left %s: %.1f ps short of the hold margin, setup %.1f ps" $name $lack $setup]
        lappend short $name
        continue
    }
    set chain [pad_pins $end -to $end eco_e_hold]
    incr padded
    incr cells [llength $chain]
    set after [paths_lack -to $end]
    puts [format "padded %s (%s in %s) with %s: short by %.1f to %.1f ps, setup %.1f to %.1f ps" $name $kind $scene \
        [chain_cells $chain] $lack $after $setup [paths_setup -to $end]]
    if {$after > 0} {
        lappend short $name
    }
}
set_dont_use $hold_cells
puts "hold repair: $leg_cells delay cells on capture legs, $padded ends padded with $cells delay cells,\
    [llength $short] still short of the margins"

legalize_since $states

# REPORTS
read_mode_parasitics
report_mode_slack after
report_check_types -max_slew -violators
set changes [report_changes repair]
if {[llength [dict get $changes {changed function}]] > 0} {
    error "cells changed function: [dict get $changes {changed function}]"
}

save_stage 5_repair
