source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 0_base
read_base_record
set block [ord::get_db_block]

# SOURCES
# C's edit left named gates for the core register decode: the performed access, the CONTROL and STATUS
# accesses, the write under strobe 0, the APB reset as the core sees it and the test that keeps one way
# enabled. The change reads those, and registers for what they lack: a register's value is its QN inverted,
# as every synthesized flop has QN alone. The outputs of the address bit 2 and write data bit 2 registers
# are weak and already near the transition limit, so each feeds a spare buffer that takes over one of its far
# loads and drives the new ones.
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
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name"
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
# Each cell of the change, its spare cell type and its inputs, in the order of the specification's mapping
# table. The flop is the core group's first spare flop, and its QN gives the bit inverted.
set flop spare_core_flop_0
set read_flop {u_core_registers.core_read_data\[20\]$_DFFE_PP_}
set mapping [list \
    upper_low     AND3x1  [list A pin:[format $address 7] B pin:[format $address 6] C pin:[format $address 5]] \
    command_word  AND3x1  [list A net:eco_c_upper_zero_out B gate:upper_low C net:eco_c_address_4_out] \
    command_write AND3x1  [list A net:eco_c_perform_out B net:eco_c_write_strobe_out C gate:command_word] \
    address_2_qn  BUFx2   [list A pin:[format $address 2]] \
    data_2_qn     BUFx4f  [list A pin:[format $data 2]] \
    command_bit   NOR2x1  [list A gate:address_2_qn B gate:data_2_qn] \
    clear         AND3x1  [list A gate:command_write B gate:command_bit C pin:[format $address 3]] \
    set_low       NAND2x1 [list A net:eco_c_control_read_out B net:eco_c_write_strobe_out] \
    set           NOR2x1  [list A gate:set_low B net:eco_c_some_way_left_out] \
    keep          NOR2x1  [list A pin:$flop/QN B gate:clear] \
    next          OA21x2  [list A1 gate:set A2 gate:keep B net:eco_c_apb_running_out] \
    refused       INVx1   [list A pin:$flop/QN] \
    status_term   AND2x2  [list A net:eco_c_status_read_out B gate:refused] \
    read_data     OR2x2   [list A pin:$read_flop/D B gate:status_term] \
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

# Each weak register output hands its load farthest from the register to the spare buffer that it now feeds.
foreach name {address_2_qn data_2_qn} {
    set buffer [[[$block findNet refused_$name] getFirstOutput] getInst]
    set input_net [[$buffer findITerm A] getNet]
    set register_point [pin_point [$input_net getFirstOutput]]
    set far ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} {
            continue
        }
        set distance [point_distance $register_point [pin_point $iterm]]
        if {$far eq "" || $distance > $far_distance} {
            set far $iterm
            set far_distance $distance
        }
    }
    if {$far eq ""} {
        error "the register before $name has no other load"
    }
    set load [[$far getInst] getName]/[[$far getMTerm] getName]
    $far disconnect
    $far connect [$block findNet refused_$name]
    puts "load $load moves to refused_$name"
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
puts "ECO D1 edit: [expr {[llength $mapping] / 3}] spare gates and buffers and 1 spare flop used"
# The trial mapping on D's placed spares is not timed, since C's parasitics lack D's tie nets.
if {[setting ECO_D1_TIMED 1]} {
    read_parasitics
    report_slack edit
}

save_stage 1_edit
