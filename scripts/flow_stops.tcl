source flow/setup.tcl
read_db $::env(STOPS_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
    global faults
    puts "FAIL $message"
    incr faults
}

set checks $::env(STOPS_CHECKS)

# CONSTRAINTS OF ONE MODE
# STOPS_SDC lists the mode's files, which are read alone on the placed design: any message while reading
# means a constraint that matched nothing or could not be applied. Only the resets may lack an input delay,
# because set_max_delay bounds them in every mode.
if {"constraints" in $checks} {
    set mode $::env(STOPS_MODE)
    foreach file [split $::env(STOPS_SDC) ,] {
        if {![file exists $file]} {
            fault "$mode: no constraint file $file"
            continue
        }
        with_output_to_variable messages {read_sdc $file}
        foreach line [split [string trim $messages] \n] {
            if {$line ne ""} {
                fault "$mode: $file: $line"
            }
        }
    }
    with_output_to_variable findings {check_setup -verbose}
    set findings [string map {"\n  " " "} [string trim $findings]]
    foreach line [split $findings \n] {
        if {$line eq ""} {
            continue
        }
        if {[regexp {input ports? missing set_input_delay\.((?: \S+)*)$} $line -> ports]
            && [lsort $ports] eq {presetn rst_n}} {
            continue
        }
        if {[string length $line] > 300} {
            set line "[string range $line 0 300] ..."
        }
        fault "$mode: $line"
    }
    puts "mode $mode: constraints read and checked"
}

# MACROS
# Every macro is fixed, unrotated, on the manufacturing grid, inside the core and clear of the others.
if {"macros" in $checks} {
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        fault "no macro in the design"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            fault "macro $name is turned [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fault "macro $name at ($x $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fault "macro $name reaches outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fault "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "macros: [llength $macros] checked"
    if {[catch {check_placement} message]} {
        fault "placement is not legal: $message"
    }
}

# SUPPLIES
# Every power and ground pin of every instance is on VDD or VSS, and both grids reach all that they feed.
if {"supplies" in $checks} {
    set supply_pins 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr supply_pins
            set net [$pin getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL"} {
                fault "[$inst getName]/[[$pin getMTerm] getName] is not connected"
            } elseif {[$net getName] ne $expected} {
                fault "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName], not $expected"
            }
        }
    }
    puts "supply pins: $supply_pins checked"
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            fault "the $net grid is not connected: $connected"
        }
    }
}

if {$faults > 0} {
    error "$faults faults in the placed design"
}
puts "FLOW STOPS PASS"

