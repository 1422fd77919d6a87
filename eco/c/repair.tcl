source eco/c/setup.tcl
source eco/c/repairs.tcl
load_eco_stage 4_scan
read_base_record

read_parasitics
report_slack before
set states [cell_states]

# TRANSITIONS
repair_slews [read_base_list slew [parasitics_source]]

# Legalized before setup is timed, so that the new cells are timed where they will stand.
set states [legalize_since $states]

# SETUP REPAIR
# Setup must be met at the slow corner. The new nets are timed on estimates until they are routed, and the
# edit's worst path read 29 ps worse once routed and extracted by the flow, so the repair runs where an end
# has less than 30 ps and keeps that much in hand. Cloning and buffer removal are off, so that every cell of
# the base keeps its function, and so is sizing down: a load beside a critical path made weaker had become
# the worst path once routed. The clock inverters are barred as well, because a plain inverter turned into
# one counts as a change of function. A second round follows legalization where that took the slack below
# zero.
set setup_margin 30
set_dont_use {CKINVDC*}
for {set round 1} {$round <= 2} {incr round} {
    read_parasitics
    set setup [get_property [worst_path max slow] slack]
    if {$setup >= ($round == 1 ? $setup_margin : 0)} {
        puts [format "setup repair, round %d: not needed, worst slack at the slow corner %.2f ps" $round $setup]
        break
    }
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -skip_size_down
    puts [format "setup repair, round %d: worst slack at the slow corner %.2f to %.2f ps" $round $setup \
        [get_property [worst_path max slow] slack]]
    set states [legalize_since $states]
}

# HOLD
read_parasitics
pad_hold_ends [read_base_list hold [parasitics_source]] $hold_margins
legalize_since $states

# REPORTS
read_parasitics
report_slack after
report_check_types -max_slew -violators
set changes [report_changes repair]
if {[llength [dict get $changes {changed function}]] > 0} {
    error "cells changed function: [dict get $changes {changed function}]"
}

save_stage 5_repair
