set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set corner_files {ss SS tt TT ff FF}
set process [dict get $corner_files $corner]
set srams {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64}

# LIBRARY VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# The session holds this one corner alone. With several corners loaded, a model takes clock-to-output
# times from the slow one. The cell libraries go first, because the model's nominal voltage and
# temperature are those of the first library read. The SRAMs have a single typical view, which serves
# at every corner.
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PARASITICS
# The kit's extraction rules hold one model, so every corner's SPEF is extracted with it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/uop_cache_$corner.spef
read_spef $views_dir/uop_cache_$corner.spef

# CLOCK INSERTION
file mkdir $views_dir/reports
with_output_to_variable latency {report_clock_latency -digits 1}
set report [open $views_dir/reports/clock_latency_$corner.rpt w]
puts $report $latency
close $report
puts $latency

# Rising-edge arrivals at the register and SRAM clock pins, for the chip's clock balancing.
proc arrivals {label pins} {
    set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    format "%-11s %6d pins  %7.1f to %7.1f ps  mean %7.1f ps" $label [llength $values] [lindex $values 0] \
        [lindex $values end] [expr {$sum / [llength $values]}]
}
set report [open $views_dir/reports/clock_arrivals_$corner.rpt w]
puts $report [arrivals "clk flops" [get_pins -of_objects [all_registers -clock clk -cells] -filter "name == CLK"]]
puts $report [arrivals "clk SRAMs" [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]]
puts $report [arrivals "pclk flops" [get_pins -of_objects [all_registers -clock pclk -cells] -filter "name == CLK"]]
close $report

# TIMING MODEL
# The model's arcs carry the mode's derates, but its clock tree delays do not, so the top must not derate
# this cell again. Exceptions with -to are left out of it, so the scan outputs and presetn to apb_pready,
# which functional mode holds false, keep their arcs.
write_timing_model -library_name uop_cache_$corner $views_dir/uop_cache_$corner.lib
