source flow/setup.tcl
load_stage 9_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well apart from the registers, so
# their clock pins leave the clock net now and hang on leaf buffers of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] in {clk rclk wclk}} {
            dict set sram_clock_pins "[$inst getName]/[[$pin getMTerm] getName]" [[$pin getNet] getName]
            $pin disconnect
        }
    }
}
puts "SRAM clock pins detached: [dict size $sram_clock_pins]"

# TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 25 -apply_ndr root_only

# Leaf buffers of the tree of one clock: buffers reached from its port whose output reaches register
# clock pins.
proc leaf_buffers {port} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set leaf 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend leaves [$pin getInst]
                }
            }
        }
    }
    return $leaves
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "[$inst getName] has no input net"
}

# The net one level above the leaf buffer nearest a point. A new leaf buffer, which drives far more load
# than a register leaf, hangs there so that the SRAM clock arrives with the registers' clock and not
# one buffer later.
proc branch_near {leaves x y} {
    set best {}
    foreach leaf $leaves {
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    set branch [input_net [lindex $best 1]]
    foreach pin [$branch getITerms] {
        if {[$pin isOutputSignal]} {
            return [input_net [$pin getInst]]
        }
    }
    return $branch
}

# A leaf buffer at the middle of its clock pins, driven from the branch net.
proc hang {name master branch pins} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [split $pin /] inst_name term_name
        set term [[$block findInst $inst_name] findITerm $term_name]
        $term connect $net
        lassign [$term getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc sram_pins {wrappers terms} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach wrapper $wrappers {
            if {[string match "$wrapper.*" [$inst getName]] && [$inst isBlock]} {
                foreach term $terms {
                    lappend found "[$inst getName]/$term"
                }
            }
        }
    }
    return $found
}

proc pins_centre {pins} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [split $pin /] inst_name term_name
        lassign [[[$block findInst $inst_name] findITerm $term_name] getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

set leaves [leaf_buffers clk]
puts "leaf buffers of the register tree: [llength $leaves]"
set hung 0

# TAG ARRAYS
# One leaf for each array's read and write clock, all four under the branch nearest the tag block, so
# that the next-line loop sees the least skew.
set tag_pins [sram_pins {u_tag_way0 u_tag_way1 u_tag_way2 u_tag_way3} {rclk wclk}]
set tag_branch [branch_near $leaves {*}[pins_centre $tag_pins]]
foreach way {0 1 2 3} {
    hang sram_clock_tag$way BUFx16f_ASAP7_75t_L $tag_branch [sram_pins u_tag_way$way {rclk wclk}]
    incr hung 2
}

# DATA BANKS AND PREDICTOR TABLES
# Tables that face each other across a pin channel share a leaf. A data bank's clock pin is 45 um from
# its partner's across the data channel, too far for one leaf to keep the slew, so each bank has its own,
# and so does the bimodal table, which faces the west edge.
set groups {
    data0_half0 {u_data_way0_half0} data0_half1 {u_data_way0_half1}
    data1_half0 {u_data_way1_half0} data1_half1 {u_data_way1_half1}
    data2_half0 {u_data_way2_half0} data2_half1 {u_data_way2_half1}
    data3_half0 {u_data_way3_half0} data3_half1 {u_data_way3_half1}
    tagged12 {u_tagged1 u_tagged2}
    tagged34 {u_tagged3 u_tagged4}
    target {u_target0 u_target1}
    bimodal {u_bimodal}
}
foreach {group wrappers} $groups {
    set pins [sram_pins $wrappers clk]
    if {[llength $pins] != [llength $wrappers]} {
        error "group $group: [llength $pins] SRAM clock pins for [llength $wrappers] SRAMs"
    }
    set master [expr {[llength $pins] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    hang sram_clock_$group $master [branch_near $leaves {*}[pins_centre $pins]] $pins
    incr hung [llength $pins]
}
if {$hung != [dict size $sram_clock_pins]} {
    error "$hung SRAM clock pins hung on leaves, [dict size $sram_clock_pins] detached"
}

# TIMING REPAIR
# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::flow_sdc
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

global_connect
save_stage 10_clock_tree

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
foreach pin [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
    puts [format "SRAM clock %-36s latency %5.1f slew %5.1f" [get_full_name $pin] \
              [get_property $pin arrival_max_rise] [get_property $pin actual_rise_transition_max]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
