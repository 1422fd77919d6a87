source eco/c/setup.tcl
load_eco_stage 2_place
read_base_record
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

proc module_of {name} {
    set dot [string last . $name]
    if {$dot < 0} {
        return ""
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

# NEW FLOPS
set flops {}
foreach name [dict get [cell_changes] added] {
    if {[is_flop [[$block findInst $name] getMaster]]} {
        lappend flops $name
    }
}
if {[llength $flops] == 0} {
    error "the ECO added no flops"
}

# CLOCK OF EACH NEW FLOP
# A new flop takes the clock of the base's flops in its own module, and the module must have one clock.
set roots {}
set module_clocks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_flop [$inst getMaster]] || ![dict exists $base_cells $name]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [lindex [port_behind $net] 0]
    }
    dict set module_clocks [module_of $name] [dict get $roots [$net getName]] 1
}
set clocks {}
foreach name $flops {
    set module [module_of $name]
    if {![dict exists $module_clocks $module]} {
        error "$name is in $module, where the base has no flop"
    }
    set ports [dict keys [dict get $module_clocks $module]]
    if {[llength $ports] != 1 || [lindex $ports 0] eq ""} {
        error "the flops of $module have the clocks '$ports', so $name has none of its own"
    }
    dict set clocks $name [lindex $ports 0]
    puts "clock of $name: [lindex $ports 0], as every flop of $module"
}

# LEAF NETS
# A leaf net of a clock's tree is driven by a clock buffer whose chain of buffers leads back to the clock
# port with no gate in between, so that a new flop never lands behind a clock gate.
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

set leaves {}
set most {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set port [ungated_from $net]
    if {$port eq ""} {
        continue
    }
    set sinks 0
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
        lappend points [pin_point $iterm]
    }
    dict set leaves $port [$net getName] [list $sinks $points]
    if {![dict exists $most $port] || $sinks > [dict get $most $port]} {
        dict set most $port $sinks
    }
}
dict for {port nets} $leaves {
    puts "[dict size $nets] leaf nets of the $port tree, up to [dict get $most $port] sinks each"
}

# CONNECTION
# Each new flop's clock pin joins the leaf net of its clock with a pin nearest to it, among the leaves with
# fewer sinks than the fullest leaf of that tree. No clock buffer is added.
foreach name $flops {
    set port [dict get $clocks $name]
    if {![dict exists $leaves $port]} {
        error "no leaf net of the $port tree for $name"
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        error "$name has its clock on [[$clock_pin getNet] getName] already"
    }
    lassign [pin_point $clock_pin] x y
    set best ""
    dict for {net_name leaf} [dict get $leaves $port] {
        lassign $leaf sinks points
        if {$sinks >= [dict get $most $port]} {
            continue
        }
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no leaf net of the $port tree has room for $name"
    }
    set net [$block findNet $best]
    set buffer [[$net getFirstOutput] getInst]
    lassign [dict get $leaves $port $best] sinks points
    $clock_pin connect $net
    lappend points [list $x $y]
    dict set leaves $port $best [list [expr {$sinks + 1}] $points]
    puts [format "clock %s on %s: buffer %s (%s), %d sinks before and %d after, %.2f um from its nearest pin" \
        $name $best [$buffer getName] [[$buffer getMaster] getName] $sinks [expr {$sinks + 1}] \
        [expr {double($best_distance) / $dbu}]]
}

# REPORTS
# The leaf nets that gained a sink are timed on the estimate here, all of their sinks alike.
read_parasitics
report_new_sinks clock $flops
report_changes clock

save_stage 3_clock
