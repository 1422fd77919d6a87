source eco/setup.tcl
set_thread_count 4

# Revision B's build folder, whose extraction stands in when no sign-off parasitics are named.
set base_dir [setting ECO_C_BASE_DIR build/eco]

# The base database's name in that folder, and the revision and allowance that the reports name. Revision D
# runs these stages on C's final database.
set base_name [setting ECO_BASE_NAME 5_final]
set revision [setting ECO_REVISION C]
set allowance_percent [setting ECO_ALLOWANCE_PERCENT 3]

proc physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# BASE RECORD
# The base stage writes every cell's master and place and every net's pins, so that each later stage can
# tell what the ECO added, removed, moved, resized or connected anew.
proc write_base_record {} {
    global build_dir
    set block [ord::get_db_block]
    set file [open $build_dir/0_base.cells w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only [$master getName]]} {
            continue
        }
        puts $file [list [$inst getName] [$master getName] [$master isBlock] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    close $file
    set file [open $build_dir/0_base.nets w]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            puts $file [list [$net getName] {*}[net_pins $net]]
        }
    }
    close $file
}

proc read_base_record {} {
    global build_dir base_cells base_nets base_standard
    set base_cells {}
    set base_standard 0
    foreach kind {cells nets} {
        if {![file exists $build_dir/0_base.$kind]} {
            error "no base record $build_dir/0_base.$kind: the base stage has not run"
        }
    }
    set file [open $build_dir/0_base.cells]
    foreach line [split [string trimright [read $file]] \n] {
        lassign $line name master block x y orient
        dict set base_cells $name [list $master $block $x $y $orient]
        if {!$block && ![physical_only $master]} {
            incr base_standard
        }
    }
    close $file
    set base_nets {}
    set file [open $build_dir/0_base.nets]
    foreach line [split [string trimright [read $file]] \n] {
        dict set base_nets [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    if {$base_standard == 0} {
        error "the base record lists no standard cells"
    }
}

# CHANGES AGAINST THE BASE
# Standard cells only, as the allowance counts them. A master change is a resize where the drive differs, a
# change in Vt where only the threshold does, and a change of function otherwise; the delay cells count as
# buffers. A macro that moved is an error.
proc cell_kind {master} {
    if {![regexp {^(.+?)x(p?\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} {
        return [list $master "" ""]
    }
    if {[regexp {^HB\d$} $family]} {
        set family BUF
    }
    return [list $family $drive $vt]
}

proc cell_changes {} {
    global base_cells
    set changes [dict create added {} removed {} moved {} resized {} {changed Vt} {} {changed function} {}]
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set seen $name 1
        if {[physical_only $master]} {
            continue
        }
        if {![dict exists $base_cells $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $base_cells $name] old_master block x y orient
        set moved [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]}]
        if {$block} {
            if {$moved || $master ne $old_master} {
                error "macro $name moved or changed"
            }
            continue
        }
        if {$master ne $old_master} {
            lassign [cell_kind $old_master] old_family old_drive
            lassign [cell_kind $master] family drive
            if {$family ne $old_family} {
                dict lappend changes {changed function} $name
            } elseif {$drive ne $old_drive} {
                dict lappend changes resized $name
            } else {
                dict lappend changes {changed Vt} $name
            }
        }
        if {$moved} {
            dict lappend changes moved $name
        }
    }
    dict for {name record} $base_cells {
        if {![dict exists $seen $name] && ![physical_only [lindex $record 0]]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Cells added and moved together against the allowance, a share of the base's standard cells.
proc report_changes {label} {
    global base_standard
    set changes [cell_changes]
    set allowance [expr {$base_standard * $::allowance_percent / 100}]
    set used [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]
    dict for {kind names} $changes {
        foreach name [lsort $names] {
            puts "$kind $name"
        }
    }
    puts [format "ECO $::revision %s: %d added, %d moved, %d resized, %d changed in Vt, %d changed in function, %d removed;\
        %d added and moved against %d (%.2f%% of %d standard cells)" $label [llength [dict get $changes added]] \
        [llength [dict get $changes moved]] [llength [dict get $changes resized]] \
        [llength [dict get $changes {changed Vt}]] [llength [dict get $changes {changed function}]] \
        [llength [dict get $changes removed]] $used $allowance [expr {100.0 * $used / $base_standard}] $base_standard]
    if {$used > $allowance} {
        puts "ECO $::revision $label: over the allowance"
    }
    return $changes
}

# Nets that the base does not have, nets whose pins differ from the base's, nets that the ECO removed, and
# the nets of cells of the kinds given.
proc changed_nets {kinds} {
    global base_nets
    set block [ord::get_db_block]
    set changed {}
    set seen {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        dict set seen $name 1
        if {![dict exists $base_nets $name]} {
            dict set changed $name new
        } elseif {[net_pins $net] ne [dict get $base_nets $name]} {
            dict set changed $name reconnected
        }
    }
    foreach name [dict keys $base_nets] {
        if {![dict exists $seen $name]} {
            dict set changed $name removed
        }
    }
    set cells [cell_changes]
    foreach kind $kinds {
        foreach name [dict get $cells $kind] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
                    dict set changed [$net getName] $kind
                }
            }
        }
    }
    return $changed
}

# PARASITICS
# As in revision B's stages, every net is estimated first and the base's extraction then replaces the
# estimate. The extraction is read without the nets that the ECO reconnected or removed and those of moved
# cells, so that those nets keep the estimate until they are routed again. A stale network would leave the
# new pins out of the load.
# One pass over the name map finds the indices of the nets given, names compared without their escapes,
# and one pass over the net headers cuts out their networks. The name map may give a net's name to an
# instance too, whose index heads no network.
proc filter_spef {source target nets} {
    if {[llength $nets] == 0} {
        return $source
    }
    set file [open $source]
    fconfigure $file -translation binary
    set text [read $file]
    close $file
    set map_end [string first "\n*D_NET " $text]
    if {$map_end < 0} {
        error "$source has no nets"
    }

    set wanted {}
    foreach name $nets {
        dict set wanted [string map {\\ ""} $name] 1
    }
    set indices {}
    set found {}
    foreach line [split [string range $text 0 $map_end] \n] {
        set space [string first " " $line]
        if {[string index $line 0] ne "*" || $space < 0} {
            continue
        }
        set plain [string map {\\ ""} [string range $line [expr {$space + 1}] end]]
        if {[dict exists $wanted $plain]} {
            dict set indices [string range $line 1 [expr {$space - 1}]] 1
            dict set found $plain 1
        }
    }
    if {[dict size $found] < [dict size $wanted]} {
        set missing [lmap name [dict keys $wanted] { if {[dict exists $found $name]} continue; set name }]
        error "$source does not name [llength $missing] changed nets, such as [lindex $missing 0]"
    }

    set cuts {}
    set at $map_end
    while {[set at [string first "\n*D_NET *" $text $at]] >= 0} {
        set space [string first " " $text [expr {$at + 9}]]
        if {[dict exists $indices [string range $text [expr {$at + 9}] [expr {$space - 1}]]]} {
            set end [string first "\n*END\n" $text $at]
            if {$end < 0} {
                error "$source: a network has no end"
            }
            lappend cuts [list [expr {$at + 1}] [expr {$end + 6}]]
        }
        incr at
    }

    set file [open $target w]
    fconfigure $file -translation binary
    set from 0
    foreach cut $cuts {
        lassign $cut start end
        puts -nonewline $file [string range $text $from [expr {$start - 1}]]
        set from $end
    }
    puts -nonewline $file [string range $text $from end]
    close $file
    puts "[file tail $target]: [llength $cuts] networks of [llength $nets] changed nets dropped from $source"
    return $target
}

proc read_parasitics {} {
    global build_dir base_dir
    set stale {}
    dict for {name kind} [changed_nets moved] {
        if {$kind ne "new"} {
            lappend stale $name
        }
    }
    estimate_parasitics -placement
    if {[signoff_parasitics]} {
        read_spef -corner slow [filter_spef $::env(SPEF_DIR)/SS.spef $build_dir/parasitics_slow.spef $stale]
        read_spef -corner fast [filter_spef $::env(SPEF_DIR)/FF.spef $build_dir/parasitics_fast.spef $stale]
    } else {
        read_spef [filter_spef $base_dir/$::base_name.spef $build_dir/parasitics.spef $stale]
    }
}

# HOLD MARGINS
# The margins of revision B's hold repair: its 10 ps uncertainty is in the constraints, and each end is
# padded on top to the flow-to-sign-off correlation measured on the base layout, per corner. The routed
# layout is timed on the flow's own extraction, whose margins are the larger ones.
set routed_hold_margins {fast 8.0 slow 17.6}
if {[signoff_parasitics]} {
    set hold_margins {fast 4.7 slow 10.5}
} else {
    set hold_margins $routed_hold_margins
}

# SLACK SUMMARY
proc worst_path {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $delay paths at the $corner corner"
    }
    return [lindex $paths 0]
}

proc report_slack {label} {
    foreach corner $::corners {
        set setup [worst_path max $corner]
        set hold [worst_path min $corner]
        puts [format "ECO $::revision %s %s: worst setup %.2f ps at %s, worst hold %.2f ps at %s" $label $corner \
            [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
            [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
    }
    report_eco_timing $label
}

# The port behind a net and the inversions on the way, through buffers, inverters and the clock pins of
# clock gates.
proc port_behind {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [$input getNet]
    }
    return {}
}

# NEW CLOCK SINKS
# Each new flop's clock pin is compared with the other sinks of its leaf buffer: its slew, and its arrival
# less the earliest and the latest arrival of the others, at each corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in the $corner corner"
    }
    return [list $early $late]
}

proc report_new_sinks {label flops} {
    set block [ord::get_db_block]
    foreach name $flops {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "$name has no clock"
        }
        set driver [[[$net getFirstOutput] getInst] getName]
        set pin [get_pins $name/CLK]
        set others {}
        foreach other [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            if {$other ne $pin} {
                lappend others $other
            }
        }
        puts [format "ECO $::revision %s clock sink %s on %s (%s, %d other sinks): slew %.1f ps at the worse corner" \
            $label $name [$net getName] $driver [llength $others] [get_property $pin slew_max]]
        foreach corner $::corners {
            set late [lindex [clock_arrival $pin $corner] 1]
            set first 1e9
            set last -1e9
            foreach other $others {
                set other_late [lindex [clock_arrival $other $corner] 1]
                set first [expr {min($first, $other_late)}]
                set last [expr {max($last, $other_late)}]
            }
            puts [format "ECO $::revision %s clock sink %s %s: arrival %.1f ps, the other sinks %.1f to %.1f ps, skew %+.1f to\
                %+.1f ps" $label $name $corner $late $first $last [expr {$late - $last}] [expr {$late - $first}]]
        }
    }
}

# NEW CELL PLACEMENT
# Each new cell goes to the centroid of the pins that it connects to: the driver of each input and the loads
# of each output. A cell tied only to cells still waiting is placed in a later pass, from those placed
# before it, and a few sweeps then move every new cell to the centroid of its placed neighbours, so that a
# cell between two new ones ends up between them. The legalizer then finds free sites for the new cells.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "no place for the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $x $y]
}

proc anchor_points {inst waiting} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [dict exists $waiting [$other_inst getName]]} {
                continue
            }
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                lappend points [pin_point $other]
            }
        }
        foreach bterm [$net getBTerms] {
            if {$output ? [$bterm getIoType] eq "OUTPUT" : [$bterm getIoType] eq "INPUT"} {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    return $points
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc center_on {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

# The row segment nearest to a cell's corner at X Y, rows being cut where macros stand.
proc nearest_row {x y width} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing] - $width}]
        set distance [expr {abs($row_y - $y) + max(0, $row_x - $x, $x - $row_end)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

proc place_new_cells {names movable} {
    set block [ord::get_db_block]
    set waiting {}
    foreach name $names {
        dict set waiting $name 1
    }
    while {[dict size $waiting] > 0} {
        set targets {}
        foreach name [dict keys $waiting] {
            set points [anchor_points [$block findInst $name] $waiting]
            if {[llength $points] > 0} {
                dict set targets $name [centroid $points]
            }
        }
        if {[dict size $targets] == 0} {
            error "no placed pin to place these cells by: [dict keys $waiting]"
        }
        dict for {name point} $targets {
            center_on [$block findInst $name] $point
            dict unset waiting $name
        }
    }
    for {set sweep 0} {$sweep < 4} {incr sweep} {
        foreach name $names {
            set inst [$block findInst $name]
            center_on $inst [centroid [anchor_points $inst {}]]
        }
    }

    legalize_cells $names $movable
}

# The cells named are snapped from where they stand to the nearest row and site and legalized together with
# the movable ones, while every other placed cell is locked. Each gets its own status back afterwards.
proc legalize_cells {names movable} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set row [nearest_row $x $y [$master getWidth]]
        lassign [$row getOrigin] row_x row_y
        set site [$row getSpacing]
        set sites [expr {round(($x - $row_x) / double($site))}]
        set sites [expr {max(0, min($sites, [$row getSiteCount] - [$master getWidth] / $site))}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$row_x + $sites * $site}] $row_y
        $inst setPlacementStatus PLACED
    }

    set free {}
    foreach name [concat $names $movable] {
        dict set free $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
    puts "legalization: [llength $locked] cells locked, [dict size $free] free"
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts [format "new cell %s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
            [expr {$y / 1000.0}]]
    }
}

# The cells added since the states were taken keep the places that a repair gave them as targets. A cell
# that grew since then is legalized with them, and every other cell, the resized ones that did not grow
# among them, is locked.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![physical_only $master]} {
            dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc legalize_since {before} {
    set db [ord::get_db]
    set added {}
    set grown {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[physical_only [$master getName]]} {
            continue
        }
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[$master getWidth] > [[$db findMaster [lindex [dict get $before $name] 0]] getWidth]} {
            lappend grown $name
        }
    }
    if {[llength $added] > 0 || [llength $grown] > 0} {
        legalize_cells $added $grown
    }
    return [cell_states]
}

# Cells whose master or place differs from the states given, and cells added since.
proc cells_changed_since {before} {
    set changed {}
    dict for {name state} [cell_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

# A net named like an instance reads as that instance in a SPEF, where a node of the net is written as the
# net's name and a number, so no net may share its name with an instance.
proc check_names {} {
    set clashes {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes] > 0} {
        error "[llength $clashes] nets are named like instances, such as [lrange $clashes 0 4]"
    }
}

# HOLD ENDS
# Ends under the margins at either corner, each with the most that it lacks.
proc short_ends {margins} {
    set ends {}
    dict for {corner margin} $margins {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
                -format end -slack_max $margin
        }
        set pattern {^(\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$}
        foreach {line name slack} [regexp -all -inline -line $pattern $text] {
            set lack [expr {$margin - $slack}]
            if {![dict exists $ends $name] || $lack > [dict get $ends $name]} {
                dict set ends $name $lack
            }
        }
    }
    return $ends
}

# The worst slew on a net's pins.
proc net_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Nets with a pin over the transition limit at either corner.
proc nets_over_limit {} {
    set nets {}
    foreach corner $::corners {
        with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner}
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports $name]
            }
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    return [dict keys $nets]
}

# The base stage's lists, each headed by the parasitics that it was written on, which its reader must
# time on too.
proc write_base_list {kind source items} {
    set file [open $::build_dir/0_base.$kind w]
    puts $file [list parasitics $source]
    foreach item $items {
        puts $file $item
    }
    close $file
}

proc read_base_list {kind source} {
    set file [open $::build_dir/0_base.$kind]
    set lines [split [string trimright [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne [list parasitics $source]} {
        error "0_base.$kind was written on [lindex $lines 0 1], this stage reads $source"
    }
    set items {}
    foreach line [lrange $lines 1 end] {
        dict set items {*}$line
    }
    return $items
}

proc parasitics_source {} {
    if {[signoff_parasitics]} {
        return $::env(SPEF_DIR)
    }
    return "$::base_dir/$::base_name.spef"
}
