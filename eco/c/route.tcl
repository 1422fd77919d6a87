source eco/c/setup.tcl
source eco/c/repairs.tcl
source eco/c/routing.tcl
load_eco_stage 5_repair
read_base_record
set block [ord::get_db_block]
file mkdir $build_dir/reports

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
repair_slews [read_base_list slew_routed $base_dir/$::base_name.spef]
pad_hold_ends [read_base_list hold_routed $base_dir/$::base_name.spef] $routed_hold_margins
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
