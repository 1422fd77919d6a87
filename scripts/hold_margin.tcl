# HOLD ENDS UNDER THE MARGIN
# Every hold end of one mode and corner with less than MARGIN_PS of slack over the uncertainty, on a routed
# database with a sign-off run's extracted parasitics, counted by class and listed one a line.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MARGIN_CORNER)
set margin $::env(MARGIN_PS)
foreach name {MARGIN_DB MARGIN_SPEF MARGIN_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL hold margin: no file $::env($name)"
        exit 1
    }
}
if {$corner ni {SS FF}} {
    puts "FAIL hold margin: corner $corner is neither SS nor FF"
    exit 1
}

# LIBRARY VIEWS
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# DESIGN
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)

# CLASSES
# An end is a reset end when its path starts at rst_n or presetn, an input port end when it starts at
# another input, a scan input when it ends on a flop's SI pin, an SRAM pin when it ends on a macro and an
# output when it ends on a port. The rest are register to register.
proc end_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {$start in {rst_n presetn}} {
        return reset
    }
    if {[llength [get_ports -quiet $end_name]] > 0} {
        return output
    }
    if {[llength [get_ports -quiet $start]] > 0} {
        if {[string match scan_in* $start]} {
            return scan_input
        }
        return input_port
    }
    if {[string match */SI $end_name]} {
        return scan_input
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
    if {[[$inst getMaster] isBlock]} {
        return sram_pin
    }
    return register
}

# ENDS
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set counts [dict create reset 0 input_port 0 scan_input 0 sram_pin 0 output 0 register 0]
set worst ""
foreach path $paths {
    set slack [get_property $path slack]
    set class [end_class $path]
    dict incr counts $class
    puts [format "END %-10s %8.2f %s %s" $class $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
set total [llength $paths]
puts -nonewline "HOLD MARGIN $::env(MARGIN_MODE) $corner: $total ends under $margin ps"
dict for {class count} $counts {
    puts -nonewline ", $class $count"
}
puts ""
if {$worst ne ""} {
    puts [format "worst %.2f ps" $worst]
}
report_worst_slack -min
