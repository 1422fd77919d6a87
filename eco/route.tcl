source eco/setup.tcl
load_eco_stage 3_place
set block [ord::get_db_block]
file mkdir $build_dir/reports

# TOUCHED NETS
# Every net on a pin of an added, resized or moved cell is routed again, since its pins changed place or shape.
set touched {}
foreach {kind name} [read_changes] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "nets to route again: [dict size $touched]"

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# DETAILED ROUTE
# The router can stop on a pin that it finds no way into (DRT-1231), on a net that the ECO did not touch.
# The wires of the nets that it names are then destroyed as well, and the route runs once more.
proc route_detail {} {
    global build_dir
    detailed_route -output_drc $build_dir/reports/route_drc_eco.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -droute_time_limit 2400 -verbose 1
}

if {[catch route_detail message]} {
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
    dict for {name net} $stuck {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_detail
}

save_stage 4_route
