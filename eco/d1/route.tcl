source eco/c/setup.tcl
source eco/d/setup.tcl
source eco/c/routing.tcl
load_eco_stage 1_edit
read_base_record
set block [ord::get_db_block]
file mkdir $build_dir/reports

# TOUCHED NETS
# The change's new nets, the source nets that gained a load and the tie nets that lost one are routed
# again on M2 to M7. Every cell keeps its master and place.
set touched {}
dict for {name kind} [changed_nets {}] {
    if {$kind ne "removed"} {
        dict set touched $name [$block findNet $name]
    }
}
puts "nets to route: [dict size $touched]"
dict for {name net} $touched {
    puts "route $name"
}
proc wire_length {nets} {
    set length 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return $length
}

set dbu [$block getDbUnitsPerMicron]
set before [wire_length $touched]
reroute $touched eco_d1
set after [wire_length $touched]
puts [format "ECO D1 wire: %d nets routed again, %.1f um before and %.1f um after, %.1f um added" [dict size $touched] \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] [expr {double($after - $before) / $dbu}]]

set open {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $name
    }
}
if {[llength $open] > 0} {
    error "[llength $open] nets left without a route: [lrange $open 0 9]"
}

# ROUTED CHECK
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/2_route.spef
estimate_parasitics -placement
read_spef $build_dir/2_route.spef
report_slack routed
metal_only route

save_stage 2_route
