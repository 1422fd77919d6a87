source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 1_edit
read_base_record

# FILLERS
remove_fillers

# NEW SPARES
# They stand at the group's point and are legalized into the free sites around it, every cell of D1 locked,
# D's spares among them.
set added [dict get [cell_changes] added]
if {[llength $added] == 0} {
    error "the spare stage added no cells"
}
legalize_cells $added {}

set block [ord::get_db_block]
set points {}
foreach name $added {
    lassign [[$block findInst $name] getLocation] x y
    lappend points [list $x $y]
}
set center [centroid $points]
set spread 0
foreach point $points {
    set spread [expr {max($spread, [point_distance $point $center])}]
}
puts [format "new spares at %s: %d cells, farthest %.2f um from their centroid" [format_point $center] \
    [llength $points] [expr {$spread / 1000.0}]]

set changes [report_changes place]
if {[llength [dict get $changes moved]] > 0} {
    error "cells of D1 moved: [lrange [dict get $changes moved] 0 9]"
}

save_stage 2_place
