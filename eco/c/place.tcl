source eco/c/setup.tcl
load_eco_stage 1_edit
read_base_record
check_names

# FILLERS
remove_fillers

# NEW CELLS
# A cell that the edit gave another master is legalized with the new ones, since it may overlap its
# neighbours.
set changes [cell_changes]
if {[llength [dict get $changes added]] == 0} {
    error "the edit added no cells"
}
place_new_cells [dict get $changes added] [concat [dict get $changes resized] [dict get $changes {changed Vt}] \
    [dict get $changes {changed function}]]
report_changes place

save_stage 2_place
