set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 10_clock_tree

set block [ord::get_db_block]
estimate_parasitics -placement

# TRANSITIONS
# Repaired to 120 ps, below the limit of 150, so that a tighter limit later needs few changes.
repair_design -slew_margin 20 -cap_margin 10

# HOLD CELLS
# The delay cells are freed for hold repair alone, and the plain buffers barred meanwhile, so that hold
# is padded with delay cells and setup repair never picks them up.
free_hold_cells

# Hold is repaired to 10 ps beyond the uncertainty of the constraints, which leaves room for a larger
# uncertainty later.
set hold_margin 10

# SRAM WRITE-DATA TRUNKS
# A fill writes one line into all four ways, so each write-data net feeds the same pin of four banks.
# Where those pins need hold padding, one delay cell on the trunk serves all of them, in place of one
# at each pin.
set shared {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] in {clk rclk wclk}} {
            continue
        }
        dict lappend shared [[$pin getNet] getName] "[$inst getName]/[[$pin getMTerm] getName]"
    }
}
set trunks 0
dict for {net pins} $shared {
    if {[llength $pins] < 2} {
        continue
    }
    set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] slack_min }]]
    if {$worst < $hold_margin} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pins] \
            -buffer_name write_trunk_hold -net_name write_trunk_hold
        incr trunks
    }
}
puts "write-data trunks given a delay cell: $trunks of [llength [dict keys $shared]] SRAM input nets"

# HOLD REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -hold_missed_only
bar_hold_cells

# SETUP AFTER PADDING
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_buffer_removal
detailed_placement
check_placement -verbose

global_connect
save_stage 11_hold

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
    puts "CORNER $corner"
    report_check_types -min_delay -max_delay -scenes $corner
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
