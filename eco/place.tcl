source eco/setup.tcl
load_eco_stage 2_hold
set block [ord::get_db_block]

# FILLERS
remove_fillers

# PLACEMENT
# Every placed cell that the ECO did not add or resize is locked while the legalizer runs, so that only the
# new and resized cells move, and is placed again afterwards.
set changed [changed_instances [read_changes]]
set locked {}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# MOVED CELLS
set moves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moves moved $name
    }
}
puts "placement: [llength $locked] cells locked, [expr {[llength $moves] / 2}] cells moved"

write_changes 3_place $moves
save_stage 3_place
