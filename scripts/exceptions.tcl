source flow/setup.tcl
read_db $::env(EXCEPTIONS_DB)

set mode $::env(EXCEPTIONS_MODE)
set sdc $::env(EXCEPTIONS_SDC)
set faults 0

proc fault {message} {
    global faults
    puts "FAIL $message"
    incr faults
}

proc endpoints {args} {
    find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

# READ THE CONSTRAINTS
# The file is run one whole command at a time at global level, so that each exception keeps its line and
# its comment and can be evaluated again later with the mode's own variables. Any message or error while
# a command runs is a fault.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle

set exceptions {}
set command ""
set comment {}
set number 0
foreach line $lines {
    incr number
    set trimmed [string trim $line]
    if {$command eq ""} {
        if {$trimmed eq ""} {
            set comment {}
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            lappend comment [string trim [string range $trimmed 1 end]]
            continue
        }
        set first $number
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[catch {with_output_to_variable messages $command} error]} {
        fault "$sdc:$first: $error"
    } elseif {[string trim $messages] ne ""} {
        fault "$sdc:$first: [string trim $messages]"
    }
    regexp {^\s*(\S+)} $command -> name
    if {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}} {
        lappend exceptions [list $first [string trim $command] [join $comment " "]]
    }
    set command ""
}
if {$command ne ""} {
    fault "$sdc:$first: the last command is not complete"
}

# COUNTS BEFORE
# Each false path is taken back while its paths are counted and then set again, so the constrained
# endpoints of both sides are counted before and after to show that the constraints came back whole.
set before [list [llength [endpoints -path_delay max]] [llength [endpoints -path_delay min]]]

# ENDPOINTS OF ONE EXCEPTION
# An endpoint is an output port, a macro pin, a register's data or asynchronous pin, or an internal pin
# where a path ends because case analysis stops it there.
proc kind_of {end} {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] > 0} {
        return port
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isSequential]} {
        if {[$end check_role] in {recovery removal} || [regexp {/(RESETN|SETN)$} $name]} {
            return asynchronous
        }
        return register
    }
    return internal
}

# Port names grouped by bus, for the case analysis lines.
proc buses {names} {
    set counts {}
    foreach name $names {
        regsub {\[[0-9]+\]$} $name {} bus
        dict incr counts $bus
    }
    join [lmap {bus count} $counts { expr {$count > 1 ? "$bus ($count)" : $bus} }] ", "
}

proc measure {line command args} {
    global mode covered total
    if {$command eq "set_case_analysis"} {
        lassign $args value objects
        set names [lsort -dictionary [lmap object $objects { get_full_name $object }]]
        if {[llength $names] == 0} {
            fault "$mode line $line: $command holds nothing"
        }
        puts "CASE $mode line $line: [llength $names] held at $value: [buses $names]"
        return
    }

    set selection {}
    set sides {max min}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set option [lindex $args $index]
        switch -- $option {
            -from - -to - -through {
                lappend selection $option [lindex $args [incr index]]
            }
            -setup {
                set sides {max}
            }
            -hold {
                set sides {min}
            }
            -ignore_clock_latency - -start - -end {
            }
            default {
                # Edge-specific and other options would change what is counted, so they stop the count.
                if {![string is double -strict $option]} {
                    error "option $option is not counted"
                }
            }
        }
    }
    switch -- $command {
        set_max_delay {
            set sides {max}
        }
        set_min_delay {
            set sides {min}
        }
    }

    # A false path is taken back, so that the paths that it names can be found. Paths from a port with no
    # input delay are unclocked, so unconstrained paths are counted too.
    set restore ""
    if {$command eq "set_false_path"} {
        set side_option [expr {$sides eq "max" ? "-setup" : $sides eq "min" ? "-hold" : ""}]
        unset_path_exceptions {*}$side_option {*}$selection
        set restore [list set_false_path {*}$side_option {*}$selection]
    }

    set names {}
    foreach side $sides {
        foreach end [endpoints {*}$selection -path_delay $side -unconstrained] {
            if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} {
                continue
            }
            set name [get_full_name [$end pin]]
            if {![dict exists $names $name]} {
                dict set names $name [kind_of $end]
            }
        }
    }
    if {$restore ne ""} {
        {*}$restore
    }

    incr total [dict size $names]
    set kinds {}
    dict for {name kind} $names {
        dict incr kinds $kind
        dict set covered $name 1
    }
    if {[dict size $names] == 0} {
        fault "$mode line $line: $command matches no endpoint"
    }
    set checks [string map {max setup min hold} $sides]
    puts "EXCEPTION $mode line $line: [dict size $names] endpoints ($kinds), $checks"
}

# EXCEPTIONS IN TURN
# Each exception is run again at global level with measure in front, so that its arguments are the
# objects that the mode's own variables and queries give.
set covered {}
set total 0
foreach exception $exceptions {
    lassign $exception line command comment
    puts "\n$sdc:$line: $command"
    puts "reason: $comment"
    if {[catch {uplevel #0 "measure $line $command"} error]} {
        fault "$mode line $line: $error"
    }
}

# COUNTS AFTER
set after [list [llength [endpoints -path_delay max]] [llength [endpoints -path_delay min]]]
if {$after ne $before} {
    fault "$mode: constrained endpoints (setup, hold) were $before and are $after after the count"
}

puts "\nmode $mode: [llength $exceptions] lines, $total endpoints summed over the exceptions,\
    [dict size $covered] covered by one or more, [lindex $before 0] setup and [lindex $before 1] hold endpoints constrained"
if {$faults > 0} {
    error "$faults faults in the exceptions of $mode"
}
puts "EXCEPTIONS PASS"
