source eco/c/setup.tcl
source eco/c/repairs.tcl
load_eco_stage 5_repair
read_base_record
set block [ord::get_db_block]
file mkdir $build_dir/reports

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

# TOUCHED NETS
# Every net that the ECO made or connected anew, and every net on a pin of an added, resized or moved cell,
# is routed again, since its pins changed or changed place or shape.
set touched {}
dict for {name kind} [changed_nets {added moved resized}] {
    if {$kind ne "removed"} {
        dict set touched $name [$block findNet $name]
    }
}
puts "nets to route: [dict size $touched]"
dict for {name net} $touched {
    puts "route $name"
}
reroute $touched eco_c

# ROUTED CHECK
# The routed layout is extracted, and every net that the route took over the transition limit and every
# end that it took short of the hold margin, beyond what revision B has on its own extraction, is mended as
# in the repair stage. The nets of the cells that this changed are routed once more.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
estimate_parasitics -placement
read_spef $build_dir/6_route.spef
report_slack routed
set states [cell_states]
repair_slews [read_base_list slew_routed $base_dir/5_final.spef]
pad_hold_ends [read_base_list hold_routed $base_dir/5_final.spef] $routed_hold_margins
legalize_since $states

set again {}
foreach name [cells_changed_since $states] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set again [$net getName] $net
        }
    }
}
puts "nets to route again: [dict size $again]"
if {[dict size $again] > 0} {
    dict for {name net} $again {
        puts "route again $name"
        dict set touched $name $net
    }
    reroute $again eco_c_again
}

# Every touched net with more than one pin must have its wire back.
set open {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $name
    }
}
if {[llength $open] > 0} {
    error "[llength $open] nets left without a route: [lrange $open 0 9]"
}
report_changes route

save_stage 6_route
