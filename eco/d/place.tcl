source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 1_edit
read_base_record

# FILLERS
remove_fillers

# SPARES
# Each group's cells stand at its point and are legalized into the free sites around it, every cell of C
# locked.
set spares [spare_cells]
if {[llength $spares] == 0} {
    error "the edit added no spare cells"
}
legalize_cells $spares {}

# The farthest cell of each group from the group's centroid.
set block [ord::get_db_block]
set groups {}
foreach name $spares {
    regexp {^spare_([^_]+)_} $name -> group
    lassign [[$block findInst $name] getLocation] x y
    dict lappend groups $group [list $x $y]
}
dict for {group points} $groups {
    set center [centroid $points]
    set spread 0
    foreach point $points {
        set spread [expr {max($spread, [point_distance $point $center])}]
    }
    puts [format "group %s at %s: %d cells, farthest %.2f um from the centroid" $group [format_point $center] \
        [llength $points] [expr {$spread / 1000.0}]]
}
set changes [report_changes place]
if {[llength [dict get $changes moved]] > 0} {
    error "cells of C moved: [lrange [dict get $changes moved] 0 9]"
}

save_stage 2_place
