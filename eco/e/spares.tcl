source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 0_base
read_base_record
check_names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_master {net} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    [[[$net getFirstOutput] getInst] getMaster] getName
}

# USED SPARES
# A spare gate is in use once its output drives a net, and a spare flop once its data input has left the
# tie cell.
set used {}
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_core_([a-z0-9_]+)_(\d+)$} $name -> kind index]} {
        continue
    }
    # D's repair named the tie cells that it added after the spare flops that they feed.
    set master [$inst getMaster]
    if {[string match TIELO* [$master getName]] && $kind ne "tie"} {
        continue
    }
    dict set counts $kind [expr {max($index + 1, [dict exists $counts $kind] ? [dict get $counts $kind] : 0)}]
    if {$kind eq "tie"} {
        continue
    }
    if {[is_flop $master]} {
        set in_use [expr {![string match TIELO* [driver_master [[$inst findITerm D] getNet]]]}]
    } else {
        set in_use [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
    }
    if {$in_use} {
        lappend used [list $name [$master getName] $kind]
    }
}
if {[llength $used] == 0} {
    error "no spare cell of the core register group is in use"
}
foreach entry [lsort -index 0 $used] {
    puts "in use: [lindex $entry 0] ([lindex $entry 1])"
}

# CORE REGISTER GROUP
# The replacements stand at the point that D chose for the group, the centroid of the core side of the APB
# handshake and the held request.
set core_points {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_flop [$inst getMaster]] && [regexp {^u_core_registers\.(core_acknowledge|awaiting_idle|u_request_sync|core_read_data)|^u_apb_regs\.core_(address|write)} $name]} {
        lassign [$inst getLocation] x y
        lappend core_points [list $x $y]
    }
}
if {[llength $core_points] < 20} {
    error "only [llength $core_points] flops of the core register handshake found"
}
set core_point [centroid $core_points]
puts "core register group at [format_point $core_point]"

# ELIGIBLE LEAF
# D's rules, and no leaf that clocks a spare flop already.
read_parasitics
set leaves [eligible_leaves]
foreach leaf [dict keys $leaves] {
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[is_spare [[$iterm getInst] getName]]} {
            dict unset leaves $leaf
            break
        }
    }
}
puts "[dict size $leaves] eligible leaves without a spare flop"

# REPLACEMENTS
# Names continue the group's numbering of each kind. Inputs are tied low through a tie cell of their own,
# gates are marked dont_touch, and the flop takes the nearest eligible clk leaf.
proc next_name {kind} {
    global counts
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    spare_name core $kind $index
}

set created {}
set tie_name [next_name tie]
set tie [make_spare $tie_name $tie_cell $core_point]
set tie_net [odb::dbNet_create $block "${tie_name}_low"]
[$tie findITerm L] connect $tie_net
lappend created $tie_name

foreach entry $used {
    lassign $entry old master kind
    set name [next_name $kind]
    set inst [make_spare $name $master $core_point]
    if {[is_flop [$inst getMaster]]} {
        set leaf [nearest_leaf $leaves clk $core_point [expr {$max_leaf_distance * $dbu}]]
        if {$leaf eq ""} {
            error "no eligible clk leaf within $max_leaf_distance um of the core register group for $name"
        }
        dict unset leaves $leaf
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect [$block findNet $leaf]
        puts "spare flop $name for $old on $leaf"
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        puts "spare $name ($master) for $old"
    }
    lappend created $name
}

# REPORTS
set area 0
foreach name $created {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "ECO E spares: %d cells for %d in use, %.1f um2, %d tied inputs" [llength $created] [llength $used] $area \
    [expr {[llength [$tie_net getITerms]] - 1}]]
report_changes spares

save_stage 1_edit
