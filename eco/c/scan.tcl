source eco/c/setup.tcl
load_eco_stage 3_clock
read_base_record
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW FLOPS
set flops {}
foreach name [dict get [cell_changes] added] {
    set master [[$block findInst $name] getMaster]
    if {[$master findMTerm CLK] eq "NULL"} {
        continue
    }
    foreach pin {SI SE QN} {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "$name ([$master getName]) is not a scan flop: it has no $pin"
        }
    }
    lappend flops $name
}
if {[llength $flops] == 0} {
    error "the ECO added no flops"
}

# CHAIN TRACING
# A chain runs from its scan input port through SI and QN of each flop to its scan output port, and may
# pass buffers, delay cells and inverters on the way (the hold buffers of revision B among them).
proc chain_sinks {net seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $iterm]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[chain_sinks $next $seen]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list out $bterm]
        }
    }
    return $found
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on scan_in\[$index\]"
    }
    set net [$port getNet]
    set flops {}
    while 1 {
        set found [chain_sinks $net {}]
        if {[llength $found] != 1} {
            error "chain $index breaks or forks after [llength $flops] flops:\
                [$net getName] reaches [llength $found] chain pins"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "out"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                error "chain $index ends at [$object getName]"
            }
            return $flops
        }
        set inst [$object getInst]
        if {[lsearch -exact $flops [$inst getName]] >= 0} {
            error "chain $index reaches [$inst getName] twice"
        }
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $index stops at [$inst getName], whose QN drives nothing"
        }
    }
}

set chains {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set chain [trace_chain $index]
    if {[llength $chain] == 0} {
        error "chain $index holds no flop"
    }
    set root [lindex [port_behind [[[$block findInst [lindex $chain 0]] findITerm CLK] getNet]] 0]
    dict set chains $index [list $root $chain]
    puts "base chain $index: [llength $chain] flops on $root"
    incr index
}
if {[dict size $chains] == 0} {
    error "no scan chains"
}

# STITCHING
# Each new flop goes into the chain of its own clock just in front of the chain flop nearest to it: it
# takes that flop's scan input net and scan enable net, and its QN drives that flop's SI. Every flop inverts
# through QN, and the shift check follows the inversions along the chain.
foreach name $flops {
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "$name has no clock: the clock stage has not run"
    }
    set root [lindex [port_behind $clock_net] 0]
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "$name has $pin connected already"
        }
    }
    lassign [pin_point [$inst findITerm SI]] x y
    set best ""
    dict for {index entry} $chains {
        lassign $entry chain_root chain
        if {$chain_root ne $root} {
            continue
        }
        foreach flop $chain {
            lassign [pin_point [[$block findInst $flop] findITerm SI]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_chain $index
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no chain on $root for $name"
    }

    set next [$block findInst $best]
    set scan_net [[$next findITerm SI] getNet]
    set enable_net [[$next findITerm SE] getNet]
    if {$enable_net eq "NULL"} {
        error "$best has no scan enable"
    }
    lassign [port_behind $enable_net] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        error "the SE pin of $best is not on the scan enable: [$enable_net getName] leads to '$port'"
    }
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}_scan"]
        [$inst findITerm QN] connect $output_net
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output_net
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect $enable_net

    lassign [dict get $chains $best_chain] chain_root chain
    set position [lsearch -exact $chain $best]
    dict set chains $best_chain [list $chain_root [linsert $chain $position $name]]
    puts [format "scan %s into chain %d at %d, before %s (%.2f um), SI from %s, SE on %s" $name $best_chain \
        $position $best [expr {double($best_distance) / $dbu}] [$scan_net getName] [$enable_net getName]]
}

# CHAIN LENGTHS
# The lengths that the stitching made, for the shift check, each held to a new trace of its chain.
dict for {index entry} $chains {
    lassign $entry root chain
    set traced [trace_chain $index]
    if {$traced ne $chain} {
        error "chain $index traces as [llength $traced] flops where [llength $chain] were stitched"
    }
    puts "chain $index: [llength $chain] flops"
}

# REPORTS
read_parasitics
report_slack scan
report_changes scan

save_stage 4_scan
