source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 2_place
read_base_record
set block [ord::get_db_block]

# PATHS TO THE CLOCK PORTS
# Each spare flop's leaf and the buffers between it and its clock port, which must hold no clock gate.
set flops {}
foreach name [spare_cells] {
    set inst [$block findInst $name]
    if {![is_flop [$inst getMaster]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "$name has no clock"
    }
    set path {}
    set at $net
    while {[llength [$at getBTerms]] == 0} {
        set driver [[$at getFirstOutput] getInst]
        lappend path "[$driver getName] ([[$driver getMaster] getName])"
        set at [[$driver findITerm A] getNet]
    }
    set port [[lindex [$at getBTerms] 0] getName]
    if {[ungated_from $net] ne $port} {
        error "$name on [$net getName] is behind a clock gate"
    }
    puts "spare clock $name: [$net getName], $port through [llength $path] buffers: [join $path {, }]"
    lappend flops $name
}
if {[llength $flops] == 0} {
    error "no spare flops"
}

# REPORTS
read_parasitics
report_new_sinks clock $flops
report_slack clock
report_changes clock

save_stage 3_clock
