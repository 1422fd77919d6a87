# ECO ROUTING
# The wires of the nets given are destroyed inside an incremental global route, and the detailed router
# then wires every net without a route. As in revision B's routing stage, the router can stop on a pin that
# it finds no way into (DRT-1231), on a net that the ECO did not touch. The wires of the nets that it names
# are then destroyed as well, and the route runs once more.
proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc route_detail {report} {
    global build_dir
    detailed_route -output_drc $build_dir/reports/route_drc_$report.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -droute_time_limit 2400 -verbose 1
}

proc reroute {nets report} {
    global build_dir
    set block [ord::get_db_block]
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$report.rpt
    if {![catch {route_detail $report} message]} {
        return
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set stuck [$net getName] $net
        }
    }
    if {[dict size $stuck] == 0} {
        error "no net found in: $message"
    }
    puts "DRT-1231 on [dict size $stuck] nets, routed again: [dict keys $stuck]"
    global_route -start_incremental
    destroy_wires $stuck
    global_route -end_incremental
    route_detail $report
}
