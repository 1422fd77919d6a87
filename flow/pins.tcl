source flow/setup.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# PIN MAP
# A drop-in for revision A's place takes A's pins exactly, from the map that scripts/pin_map.tcl writes.
set pin_map [setting PIN_MAP ""]
proc pin_shape {name layer x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "pin map: no port $name"
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x_min $y_min $x_max $y_max
    $pin setPlacementStatus FIRM
}
if {$pin_map ne ""} {
    source $pin_map
    set unplaced [lmap term [$block getBTerms] { expr {[llength [$term getBPins]] ? [continue] : [$term getName]} }]
    if {[llength $unplaced]} {
        error "pin map leaves [llength $unplaced] ports unplaced, such as [lindex $unplaced 0]"
    }
} else {
    # WEST
    # Fill from decode in the middle of the edge, beside the fill unit, and the miss request above it.
    set_io_pin_constraint -pin_names [port_names fill_*] -region left:[expr {0.30 * $die_height}]-[expr {0.75 * $die_height}]
    set_io_pin_constraint -pin_names [port_names miss_*] -region left:[expr {0.75 * $die_height}]-[expr {0.90 * $die_height}]

    # EAST
    set_io_pin_constraint -pin_names [port_names rename_*] -region right:*

    # SOUTH
    # Redirect and retire enter east of the predictor row, under the west data column, so that their
    # registers sit in the free rows along the south edge.
    set_io_pin_constraint -pin_names [port_names {redirect_* retire_*}] \
        -region bottom:[expr {0.44 * $die_width}]-[expr {0.76 * $die_width}]

    # NORTH
    # APB and its clock and reset in the north-west corner, the test ports beside them, and the core
    # clock and reset at the centre of the edge.
    set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region top:0-[expr {0.22 * $die_width}]
    set_io_pin_constraint -pin_names [port_names {scan_*}] -region top:[expr {0.22 * $die_width}]-[expr {0.42 * $die_width}]
    set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region top:[expr {0.48 * $die_width}]-[expr {0.52 * $die_width}]

    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
}

save_stage 3_pins
