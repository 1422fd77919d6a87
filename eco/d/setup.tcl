# SPARE GROUPS
# C's edit used mostly wide AND-OR gates, and about 17 gates and 29 repair cells a flop. A group holds what a
# small fix of that kind needs: two- and three-input NAND, NOR, AND and OR gates, AO21, AOI22 and OA21 for
# the AND-OR terms, an inverter, a buffer of each of two strengths for repair of a changed net, and one scan
# flop where its region has an eligible leaf. The core register group is sized for a new sticky status bit
# with margin: it needs 24 gates, seven of them three-input ANDs and six two-input NORs, and one flop.
set group_gates {NAND2x1 NOR2x1 AND2x2 OR2x2 NAND3x1 NOR3x1 AND3x1 OR3x1 AO21x1 AOI22x1 OA21x2 INVx1 BUFx2 BUFx4f}
set core_group_gates {
    NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 AND2x2 AND2x2 AND2x2 OR2x2 OR2x2
    NAND3x1 NAND3x1 NOR3x1 NOR3x1 AND3x1 AND3x1 AND3x1 AND3x1 AND3x1 AND3x1 AND3x1 AND3x1 OR3x1 AO21x1 AO21x1
    AOI22x1 AOI22x1 AOI22x1 OA21x2 OA21x2 INVx1 INVx1 INVx1 INVx1 BUFx2 BUFx2 BUFx4f
}
set tie_cell TIELOx1_ASAP7_75t_R
set flop_cell SDFHx1_ASAP7_75t_R

# A spare flop's leaf lies within this distance of its group, measured to the leaf's nearest sink.
set max_leaf_distance 15

# Each spare flop adds about 2.7 fF to its leaf, which at FF slows the leaf driver by about 0.4 to 0.6 ps a
# femtofarad, so every end clocked by a chosen leaf keeps at least 5 ps of hold after the change.
set hold_floor 8.0

set spare_kinds {
    NAND2x1 nand2 NOR2x1 nor2 AND2x2 and2 OR2x2 or2 NAND3x1 nand3 NOR3x1 nor3 AND3x1 and3 OR3x1 or3
    AO21x1 ao21 AOI22x1 aoi22 OA21x2 oa21 INVx1 inverter BUFx2 buffer_small BUFx4f buffer_large
}

proc spare_kind {cell} {
    dict get $::spare_kinds $cell
}

proc spare_name {group kind index} {
    return "spare_${group}_${kind}_${index}"
}

proc is_spare {name} {
    string match spare_* $name
}

proc is_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

proc point_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc format_point {point} {
    format "(%.1f, %.1f) um" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]
}

proc make_spare {name master_name point} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    center_on $inst $point
    $inst setPlacementStatus PLACED
    return $inst
}

# LEAVES
# A leaf net of a clock's tree is driven by a clock buffer whose chain of buffers leads back to the clock
# port with no gate in between.
proc ungated_from {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Registers that capture from a data input or launch to an output through logic alone, found by walking the
# netlist from the ports. The clocks, resets, the scan enable and the test mode reach every register and are
# left out.
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_mode)$} [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    while {[llength $forward] > 0} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen f[$net getName]]} {
            continue
        }
        dict set seen f[$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master findMTerm CLK] ne "NULL"} {
                dict set registers [string map {\\ ""} [$inst getName]] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    while {[llength $backward] > 0} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen b[$net getName]]} {
            continue
        }
        dict set seen b[$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
            dict set registers [string map {\\ ""} [$inst getName]] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
    return $registers
}

# A leaf may take a spare flop when every sink is a register (no SRAM or clock gate), its buffers reach clk
# or pclk with no clock gate between, none of its registers is a port register, and every end that it
# clocks has at least hold_floor of hold at both corners. Returns each such leaf with its clock and sinks.
proc eligible_leaves {} {
    set block [ord::get_db_block]
    set port_flops [port_registers]
    set short {}
    dict for {end lack} [short_ends [dict create fast $::hold_floor slow $::hold_floor]] {
        set short_flop [lindex [split $end /] 0]
        dict set short [string map {\\ ""} $short_flop] 1
    }
    puts "[dict size $port_flops] port registers, [dict size $short] registers with an end under $::hold_floor ps of hold"

    set leaves {}
    set counts {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set port [ungated_from $net]
        if {$port ni {clk pclk}} {
            dict incr counts "gated or not a clock"
            continue
        }
        set points {}
        set reason ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [string map {\\ ""} [$inst getName]]
            if {[$master isBlock]} {
                set reason "clocks an SRAM"
            } elseif {![is_flop $master]} {
                set reason "drives a buffer or clock gate"
            } elseif {[dict exists $port_flops $name]} {
                set reason "clocks a port register"
            } elseif {[dict exists $short $name]} {
                set reason "has an end under the hold floor"
            }
            if {$reason ne ""} {
                break
            }
            lappend points [pin_point $iterm]
        }
        if {$reason eq "" && [llength $points] == 0} {
            set reason "has no sink"
        }
        if {$reason ne ""} {
            dict incr counts $reason
            continue
        }
        dict set leaves [$net getName] [list $port $points]
        dict incr counts "eligible on $port"
    }
    dict for {reason count} $counts {
        puts "leaves: $count $reason"
    }
    return $leaves
}

# The clock of the register nearest to a point.
proc region_clock {point flops} {
    set block [ord::get_db_block]
    set best ""
    foreach flop $flops {
        lassign $flop name x y
        set distance [point_distance $point [list $x $y]]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set net [[[$block findInst $best] findITerm CLK] getNet]
    return [lindex [port_behind $net] 0]
}

proc nearest_leaf {leaves clock point limit} {
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf port points
        if {$port ne $clock} {
            continue
        }
        foreach sink $points {
            set distance [point_distance $point $sink]
            if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
                set best $name
                set best_distance $distance
            }
        }
    }
    return $best
}

# The spare cells of the database, by name.
proc spare_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# METAL-ONLY CHECK
# A metal-only change keeps every cell of its base, fill included, with its master, place and orientation.
proc metal_only {label} {
    global base_cells
    set changes [report_changes $label]
    foreach kind {added removed moved resized {changed Vt} {changed function}} {
        if {[llength [dict get $changes $kind]] > 0} {
            error "a metal-only change has no $kind cells: [lrange [dict get $changes $kind] 0 4]"
        }
    }
    set fill 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[physical_only [[$inst getMaster] getName]]} {
            incr fill
        }
    }
    puts "ECO $::revision $label: metal-only, $fill fill, tap and decap cells"
}
