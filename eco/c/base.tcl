source eco/c/setup.tcl
load_eco_stage 0_base

write_base_record
read_base_record
read_parasitics
report_slack before

# Ends that revision B left short of the hold margin and nets that it left over the transition limit, each
# with its figure, so that the repair stages mend an end or a net only where the ECO made it worse. They are
# listed on the parasitics of the repair stage and on B's own extraction, which the routed layout is
# compared with.
proc write_base_lists {suffix source margins} {
    set short {}
    dict for {name lack} [short_ends $margins] {
        lappend short [list $name $lack]
    }
    write_base_list hold$suffix $source $short
    set over [lmap name [nets_over_limit] { list $name [net_slew [get_nets $name]] }]
    write_base_list slew$suffix $source $over
    puts "ECO $::revision before: [llength $short] ends short of the hold margins $margins, [llength $over] nets over the\
        transition limit, on $source"
}
write_base_lists "" [parasitics_source] $hold_margins

read_spef $base_dir/$::base_name.spef
report_slack "before (flow extraction)"
write_base_lists _routed $base_dir/$::base_name.spef $routed_hold_margins
