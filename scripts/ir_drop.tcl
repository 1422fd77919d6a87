set platform $::env(FLOW_HOME)/platforms/asap7
set config $::env(IR_CONFIG)
set database $::env(IR_DB)
set report_dir $::env(IR_DIR)
set srams {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64}
set_thread_count 4
file mkdir $report_dir

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# FEED POINTS AND LIMIT
if {![file exists $database]} {
    fail "IR DROP: no database $database"
}
if {[catch {exec python3 scripts/power_sources.py $config} listing]} {
    fail "IR DROP: $listing"
}
set sources [dict create]
foreach line [split $listing \n] {
    switch [lindex $line 0] {
        limit {
            set limit_pct [lindex $line 1]
        }
        source {
            lassign $line - net layer x y
            if {$layer ne "M9"} {
                fail "IR DROP: feed point of $net on $layer, where only the grid's top layer M9 can be fed"
            }
            dict lappend sources $net [list $x $y]
        }
        default {
            fail "IR DROP: unread line from $config: $line"
        }
    }
}

# LIBRARY VIEWS AT THE TYPICAL CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# ROUTED DESIGN
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# CELL POWER
# The workload's activity is not available to this script, so every net but the clocks switches 0.2 times
# a clk cycle, a usual vectorless figure. IR_ACTIVITY overrides it.
set activity 0.2
if {[info exists ::env(IR_ACTIVITY)]} {
    set activity $::env(IR_ACTIVITY)
}
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power > $report_dir/power.rpt
set design_watts [lindex [sta::design_power [sta::cmd_scene]] 3]

# MACRO POWER
# Each macro is charged its estimate, or its Liberty power where that is higher. The Liberty views charge
# about 2.3 mW for the clock pin alone.
set estimate_mw {fakeram7_64x256 5.0 fakeram_256x64 3.0 fakeram7_256x32 2.0 fakeregfile_64x64 2.0}
set liberty_watts 0.0
set charged_watts 0.0
set macro_watts [dict create]
foreach inst [get_cells -filter "ref_name=~fake*"] {
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set liberty_watts [expr {$liberty_watts + $watts}]
    dict lappend macro_watts $master $watts
    set watts [expr {max($watts, [dict get $estimate_mw $master] * 1e-3)}]
    set charged_watts [expr {$charged_watts + $watts}]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
}
dict for {master powers} $macro_watts {
    puts [format "macro %-18s %2d, Liberty %.2f to %.2f mW, charged %.2f mW each" $master [llength $powers] \
        [expr {[tcl::mathfunc::min {*}$powers] * 1e3}] [expr {[tcl::mathfunc::max {*}$powers] * 1e3}] \
        [expr {max([tcl::mathfunc::max {*}$powers], [dict get $estimate_mw $master] * 1e-3) * 1e3}]]
}
set total_watts [expr {$design_watts - $liberty_watts + $charged_watts}]
puts [format "power %.1f mW: cells %.1f mW at activity %s, macros %.1f mW" [expr {$total_watts * 1e3}] \
    [expr {($design_watts - $liberty_watts) * 1e3}] $activity [expr {$charged_watts * 1e3}]]
if {!($design_watts > 0) || [dict size $macro_watts] != [llength $srams]} {
    fail "IR DROP: no cell power, or a macro kind missing from the design"
}

# STATIC DROP PER RAIL
# Each feed point is a 0.1 um square on its M9 strap, close to a point source.
set supply_volts 0.7                   ;# typical corner
set feed_size 0.1
set faults 0
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    if {![dict exists $sources $net]} {
        fail "IR DROP: no feed points for $net in $config"
    }
    set feed_file $report_dir/$net.vsrc
    set channel [open $feed_file w]
    foreach point [dict get $sources $net] {
        puts $channel "[join $point {, }], $feed_size, $volts"
    }
    close $channel

    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltage_file $report_dir/$net.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $feed_file -voltage_file $voltage_file

    # The drop is read back from every pin on the net, and the worst one is named.
    set channel [open $voltage_file]
    gets $channel
    set pins 0
    set worst_volts -1.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal - - - voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst_volts} {
            set worst_volts $drop
            set worst_pin $inst/$terminal
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        fail "IR DROP: no pin voltage for $net in $voltage_file"
    }
    set percent [expr {100.0 * $worst_volts / $supply_volts}]
    puts [format "IR DROP %s %.2f%% %.1f mV (limit %s%%)" $net $percent [expr {$worst_volts * 1e3}] $limit_pct]
    puts "worst $net pin $worst_pin of $pins"
    if {$percent > $limit_pct} {
        puts [format "FAIL %s drop exceeds %s%%: %.2f%%" $net $limit_pct $percent]
        incr faults
    }
}

if {$faults > 0} {
    exit 1
}
puts "IR DROP PASS"
