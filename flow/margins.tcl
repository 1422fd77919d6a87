set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 14_final

# PARASITICS
# Read from a sign-off run when one is named, else extracted here.
if {[info exists ::env(SPEF_DIR)]} {
    read_spef -corner slow $::env(SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(SPEF_DIR)/FF.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# HOLD
# Endpoints under 10 ps of hold slack, and those under 5 ps, which a hold uncertainty of 10 ps would fail.
foreach corner $corners {
    foreach limit {10 5} {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                -format end -slack_max $limit
        }
        puts "MARGIN hold $corner: [regexp -all -line {\((MET|VIOLATED)\)$} $text] endpoints under $limit ps"
    }
}

# TRANSITION
set_max_transition 110 [current_design]
foreach corner $corners {
    with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner}
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
    puts "MARGIN transition $corner: [dict size $nets] nets with pins over 110 ps"
}
