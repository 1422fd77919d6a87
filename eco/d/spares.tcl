source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 0_base
read_base_record
check_names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_flop $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y]
}
puts "[llength $flops] flops in C"

# GRID
# A 20 um tile that holds at least dense_flops flops is a register cluster and gets a group at its flops'
# centroid. Elsewhere one group serves each 40 um block, at its standard cells' centroid, where the block
# holds enough standard cells to need one.
set tile [expr {20 * $dbu}]
set dense_flops 150
set sparse_cells 400
set tile_flops {}
foreach flop $flops {
    lassign $flop name x y
    set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
    dict lappend tile_flops $key [list $x $y]
}
set block_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / (2 * $tile)}] [expr {($y - [$core yMin]) / (2 * $tile)}]]
    dict lappend block_cells $key [list $x $y]
}

set targets {}
set dense_blocks {}
dict for {key points} $tile_flops {
    if {[llength $points] >= $dense_flops} {
        lappend targets [list dense $key [centroid $points]]
        lassign $key column row
        dict set dense_blocks [list [expr {$column / 2}] [expr {$row / 2}]] 1
    }
}
dict for {key points} $block_cells {
    if {![dict exists $dense_blocks $key] && [llength $points] >= $sparse_cells} {
        lappend targets [list sparse $key [centroid $points]]
    }
}

# The data-bank channel's soft blockages stay free of spares.
proc in_soft_blockage {point} {
    lassign $point x y
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# CORE REGISTER GROUP
# The larger group sits at the registers of the core side of the APB handshake and the held request, which
# a change to the core registers reads. It replaces any grid group within 12 um of it.
set core_points {}
foreach flop $flops {
    lassign $flop name x y
    if {[regexp {^u_core_registers\.(core_acknowledge|awaiting_idle|u_request_sync|core_read_data)|^u_apb_regs\.core_(address|write)} \
            $name]} {
        lappend core_points [list $x $y]
    }
}
if {[llength $core_points] < 20} {
    error "only [llength $core_points] flops of the core register handshake found"
}
set core_point [centroid $core_points]
set kept {}
foreach target $targets {
    lassign $target kind key point
    if {[point_distance $point $core_point] < 12 * $dbu} {
        puts "grid group at [format_point $point] gives way to the core register group"
        continue
    }
    if {[in_soft_blockage $point]} {
        puts "grid group at [format_point $point] lies under a soft blockage and is left out"
        continue
    }
    lappend kept [list $kind {*}$point]
}
set targets [concat [list [list core {*}$core_point]] [lsort -integer -index 2 [lsort -integer -index 1 $kept]]]
puts "[llength $targets] groups: [llength [lsearch -all -index 0 $targets dense]] in register clusters,\
    [llength [lsearch -all -index 0 $targets sparse]] elsewhere, and the core register group"

# ELIGIBLE LEAVES
read_parasitics
set leaves [eligible_leaves]

# SPARE CELLS
# Every gate input and each flop's data input is tied low through its group's tie cell, and no output is
# connected. Gates are marked dont_touch, so that no repair resizes or removes them. Flops stay free, and
# each takes the nearest eligible leaf of its region's clock.
set created {}
set index 0
foreach target $targets {
    lassign $target kind x y
    set point [list $x $y]
    set group [expr {$kind eq "core" ? "core" : $index}]
    if {$kind ne "core"} {
        incr index
    }
    set gates [expr {$kind eq "core" ? $core_group_gates : $group_gates}]
    set flop_count [expr {$kind eq "core" ? 2 : 1}]
    set ties [expr {$kind eq "core" ? 2 : 1}]

    set tie_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
        set name [spare_name $group tie $tie]
        set inst [make_spare $name $tie_cell $point]
        set net [odb::dbNet_create $block "${name}_low"]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
        lappend created $name
    }
    set pins {}
    set counts {}
    set untouched {}
    foreach cell $gates {
        set count [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        dict set counts $cell [expr {$count + 1}]
        set name [spare_name $group [spare_kind $cell] $count]
        set inst [make_spare $name ${cell}_ASAP7_75t_R $point]
        lappend untouched $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
        lappend created $name
    }

    # The core register group serves the core registers, which run on clk.
    set region [expr {$kind eq "core" ? "clk" : [region_clock $point $flops]}]
    for {set flop 0} {$flop < $flop_count} {incr flop} {
        set leaf [nearest_leaf $leaves $region $point [expr {$max_leaf_distance * $dbu}]]
        if {$leaf eq ""} {
            puts "group $group: no eligible $region leaf within $max_leaf_distance um, so no spare flop"
            break
        }
        dict unset leaves $leaf
        set name [spare_name $group flop $flop]
        set inst [make_spare $name $flop_cell $point]
        lappend pins [$inst findITerm D]
        [$inst findITerm CLK] connect [$block findNet $leaf]
        puts "spare flop $name on $leaf ($region)"
        lappend created $name
    }

    set share [expr {([llength $pins] + $ties - 1) / $ties}]
    for {set at 0} {$at < [llength $pins]} {incr at} {
        [lindex $pins $at] connect [lindex $tie_nets [expr {$at / $share}]]
    }
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    puts [format "group %s (%s) at %s: %d cells, %d tied inputs" $group $kind [format_point $point] \
        [expr {[llength $gates] + $ties + $flop}] [llength $pins]]
}

# REPORTS
set area 0
foreach name $created {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "ECO D spares: %d cells, %.1f um2" [llength $created] $area]
report_changes spares

save_stage 1_edit
