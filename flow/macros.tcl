source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The SRAM of a wrapper, found by its master and the wrapper's instance name.
proc sram {master wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$wrapper\[./\]*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Every pin of these SRAMs is on the west edge, so MY turns them east.
proc put {master wrapper x y orientation} {
    set name [sram $master $wrapper]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# DATA BANKS
# Two columns of four, way 0 at the top. Half 0 faces east and half 1 faces west across the channel that
# holds the way select and the line register. The output strip along the east edge holds the queue.
set data_width 33.25
set data_height 46.8
set data_gap 1.08
set output_strip 18.0
set data_channel 45.0
set east_column [expr {$core_right - $output_strip - $data_width}]
set west_column [expr {$east_column - $data_channel - $data_width}]

# One row below the core edge, since placement snaps a macro upwards to the track grid.
set data_top [expr {$core_top - 0.27}]
for {set way 0} {$way < 4} {incr way} {
    set y [expr {$data_top - ($way + 1) * $data_height - $way * $data_gap}]
    put fakeram7_64x256 u_data_way${way}_half0 $west_column $y MY
    put fakeram7_64x256 u_data_way${way}_half1 $east_column $y R0
}
set data_bottom [expr {$data_top - 4 * $data_height - 3 * $data_gap}]

# PREDICTOR TABLES
# One row of five 256x32 tables along the south edge, ending at the west data column: T1 faces T2 and T3
# faces T4 across pin channels, and the bimodal table faces the west edge. The two target banks face each
# other across the T1/T2 channel in the row above.
set table_width 8.36
set table_height 42.0
set target_width 16.72
# A channel of 18 um leaves 16 um of rows between the macro halos, wide enough to keep its taps.
set pin_channel 18.0
set t4 [expr {$west_column - $table_width}]
set t3 [expr {$t4 - $pin_channel - $table_width}]
set t2 [expr {$t3 - $table_width}]
set t1 [expr {$t2 - $pin_channel - $table_width}]
set bimodal [expr {$t1 - $table_width}]
put fakeram7_256x32 u_tagged4 $t4 $core_bottom R0
put fakeram7_256x32 u_tagged3 $t3 $core_bottom MY
put fakeram7_256x32 u_tagged2 $t2 $core_bottom R0
put fakeram7_256x32 u_tagged1 $t1 $core_bottom MY
put fakeram7_256x32 u_bimodal $bimodal $core_bottom R0
# The target row stands 1.08 um above the tables, because wires to the tables' top pins break the M4
# spacing to a macro that abuts them.
set row_gap 1.08
set target_row [expr {$core_bottom + $table_height + $row_gap}]
put fakeram_256x64 u_target0 $bimodal $target_row MY
put fakeram_256x64 u_target1 $t2 $target_row R0

# TAG ARRAYS
# Two facing pairs at the centre-west above the target banks, with the next-line logic in and between
# their channels.
set tag_width 8.36
set tag_height 28.0
set tag_channel 20.0
set tag_gap 16.0
set tag_left [expr {$core_left + 34.0}]
set tag_right [expr {$tag_left + $tag_width + $tag_channel}]
set tag_bottom [expr {$target_row + $table_height + 18.0}]
set tag_upper [expr {$tag_bottom + $tag_height + $tag_gap}]
put fakeregfile_64x64 u_tag_way0 $tag_left $tag_upper MY
put fakeregfile_64x64 u_tag_way1 $tag_right $tag_upper R0
put fakeregfile_64x64 u_tag_way2 $tag_left $tag_bottom MY
put fakeregfile_64x64 u_tag_way3 $tag_right $tag_bottom R0

# CHANNEL MOUTHS
# Soft blockages keep unrelated logic out of the ends of the data channel, where its wires turn in.
set mouth 10.0
set channel_left [expr {$west_column + $data_width}]
foreach {low high} [list $core_bottom [expr {$data_bottom + $mouth}] [expr {$core_top - $mouth}] $core_top] {
    set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [expr {round($low * $dbu)}] \
                      [expr {round($east_column * $dbu)}] [expr {round($high * $dbu)}]]
    $blockage setSoft
}

save_stage 2_macros
