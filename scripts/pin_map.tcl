# Writes the pin shapes of a placed database, in database units, as calls of the pins stage's pin_shape,
# so that another build of the block takes the same pin map: PIN_MAP_DB is the database, PIN_MAP_OUT the
# Tcl file written.
read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set out [open $::env(PIN_MAP_OUT) w]
puts $out "# Pin map of $::env(PIN_MAP_DB), written by scripts/pin_map.tcl."
set count 0
foreach term [$block getBTerms] {
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        error "port [$term getName] has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    puts $out [format "pin_shape {%s} %s %d %d %d %d" [$term getName] [[$box getTechLayer] getName] \
                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr count
}
close $out
if {$count == 0} {
    error "no pins in $::env(PIN_MAP_DB)"
}
puts "pin map: $count ports"
