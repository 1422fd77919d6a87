source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 0_base
read_base_record
set block [ord::get_db_block]

# SOURCES
# The change reads registers and ports only, since C's logic keeps no net for the CONTROL, COMMAND or STATUS
# decode. A register's value is its QN pin inverted, as synthesis maps every flop to one with QN alone, and
# the synchronizers' stage 1 QN is their output. The two reset synchronizers' outputs are rebuilt from
# their stage 1 and the test mode, which selects the reset pin.
proc source_net {source} {
    set block [ord::get_db_block]
    lassign [split $source :] kind name
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on the port $name"
            }
            return [$bterm getNet]
        }
        pin {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "no instance [string range $name 0 [expr {$slash - 1}]]"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL" && [$iterm isOutputSignal]} {
                # A spare flop outside every chain has no net on QN yet.
                set net [odb::dbNet_create $block "refused_[$inst getName]_output"]
                $iterm connect $net
            }
            if {$net eq "NULL"} {
                error "nothing on $name"
            }
            return $net
        }
        gate {
            set net [$block findNet "refused_$name"]
            if {$net eq "NULL"} {
                error "the gate $name comes later in the mapping"
            }
            return $net
        }
    }
    error "unknown source $source"
}

set address {u_apb_regs.core_address\[%d\]$_DFFE_PP_/QN}
set data {u_apb_regs.core_write_data\[%d\]$_DFFE_PP_/QN}

# MAPPING
# Each gate of the change, its spare cell type and its inputs, in the order of the specification's
# mapping table. The flop is the core group's first spare flop, and its QN gives the bit inverted.
set flop spare_core_flop_0
set read_flop {u_core_registers.core_read_data\[20\]$_DFFE_PP_}
set mapping [list \
    scan_mode_low   INVx1   [list A port:scan_mode] \
    apb_reset       AOI22x1 [list A1 port:scan_mode A2 port:presetn B1 gate:scan_mode_low \
                                B2 pin:u_core_registers.u_apb_reset_sync.u_stage1/QN] \
    core_reset      AOI22x1 [list A1 port:scan_mode A2 port:rst_n B1 gate:scan_mode_low \
                                B2 pin:u_core_reset_sync.u_stage1/QN] \
    apb_reset_low   INVx1   [list A gate:apb_reset] \
    out_of_reset    NOR2x1  [list A gate:apb_reset B gate:core_reset] \
    upper_zero_high AND3x1  [list A pin:[format $address 11] B pin:[format $address 10] C pin:[format $address 9]] \
    upper_zero_low  AND3x1  [list A pin:[format $address 8] B pin:[format $address 7] C pin:[format $address 6]] \
    upper_zero      AND3x1  [list A gate:upper_zero_high B gate:upper_zero_low C pin:[format $address 5]] \
    address_4       INVx1   [list A pin:[format $address 4]] \
    request_open    AND3x1  [list A pin:u_core_registers.u_request_sync.u_stage1/QN \
                                B {pin:u_core_registers.core_acknowledge$_DFFE_PP_/QN} \
                                C {pin:u_core_registers.awaiting_idle$_DFFE_PP_/QN}] \
    perform_zero    AND2x2  [list A gate:out_of_reset B gate:upper_zero] \
    perform_group   AND3x1  [list A gate:request_open B gate:perform_zero C gate:address_4] \
    write_strobe    NOR2x1  [list A {pin:u_apb_regs.core_write$_DFFE_PP_/QN} \
                                B {pin:u_apb_regs.core_write_strobe\[0\]$_DFFE_PP_/QN}] \
    write_group     AND3x1  [list A gate:perform_group B gate:write_strobe C pin:[format $address 3]] \
    ways_high       NOR3x1  [list A pin:[format $data 5] B pin:[format $data 4] C pin:[format $data 3]] \
    set_low         NAND3x1 [list A gate:write_group B pin:[format $address 2] C gate:ways_high] \
    set             NOR2x1  [list A gate:set_low B pin:[format $data 2]] \
    command_bit     NOR2x1  [list A pin:[format $address 2] B pin:[format $data 2]] \
    clear           AND2x2  [list A gate:write_group B gate:command_bit] \
    keep            NOR2x1  [list A pin:$flop/QN B gate:clear] \
    next            OA21x2  [list A1 gate:set A2 gate:keep B gate:apb_reset_low] \
    status_bit      NOR2x1  [list A pin:[format $address 3] B pin:$flop/QN] \
    status_read     AND3x1  [list A gate:perform_group B pin:[format $address 2] C gate:status_bit] \
    read_data       OR2x2   [list A pin:$read_flop/D B gate:status_read] \
]

# SPARE CHOICE
# Each gate takes the unused spare of its type nearest to the registers that the change reads.
set points {}
foreach {name cell inputs} $mapping {
    foreach {pin source} $inputs {
        if {![string match gate:* $source]} {
            set net [source_net $source]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend points [pin_point $driver]
            }
        }
    }
}
set center [centroid $points]
puts "the change's sources centre on [format_point $center]"

proc free_spares {cell} {
    set names {}
    foreach name [spare_cells] {
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R"} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            lappend names $name
        }
    }
    return $names
}

proc nearest_spare {cell point} {
    set best ""
    foreach name [free_spares $cell] {
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        set distance [point_distance $point [list $x $y]]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $cell"
    }
    return $best
}

# CONNECTION
# A spare's inputs leave its group's tie net for their sources, and its output drives a new net.
foreach {name cell inputs} $mapping {
    set inst [nearest_spare $cell $center]
    $inst setDoNotTouch 0
    set output [$inst findITerm Y]
    set net [odb::dbNet_create $block "refused_$name"]
    $output connect $net
    foreach {pin source} $inputs {
        set source_net [source_net $source]
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $source_net
    }
    lassign [$inst getLocation] x y
    puts [format "gate %-16s %-8s %-24s at %s, inputs %s" $name $cell [$inst getName] [format_point [list $x $y]] \
        [join [lmap {pin source} $inputs { string cat $pin=[[source_net $source] getName] }] " "]]
}

# The spare flop takes the next state, and the read data flop the read term.
set flop_data [[$block findInst $flop] findITerm D]
$flop_data disconnect
$flop_data connect [$block findNet refused_next]
set read_data [[$block findInst $read_flop] findITerm D]
$read_data disconnect
$read_data connect [$block findNet refused_read_data]
puts "flop $flop: D on refused_next; $read_flop: D on refused_read_data"

# REPORTS
metal_only edit
puts "ECO D1 edit: [expr {[llength $mapping] / 3}] spare gates and 1 spare flop used"
# The trial mapping on D's placed spares is not timed, since C's parasitics lack D's tie nets.
if {[setting ECO_D1_TIMED 1]} {
    read_parasitics
    report_slack edit
}

save_stage 1_edit
