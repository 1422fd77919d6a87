set eco_dir $::env(ECO_DIR)
read_db $eco_dir/0_base.odb
set block [ord::get_db_block]
set db [ord::get_db]

# New cells are left unplaced, and new flops without clock and scan connections, for the stages that follow.
set added {}

# Instance names keep the netlist's escaped brackets in the database.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin {inst_name pin_name} {
    set iterm [[instance $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $inst_name/$pin_name"
    }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "pin $inst_name/$pin_name is not connected"
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# The register output of a flop, found by the register's name whatever suffix synthesis gave it.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set suffix [string last "\$" $name]
    if {$suffix > 0} {
        lappend registers([string map {\\[ [ \\] ]} [string range $name 0 [expr {$suffix - 1}]]]) $name
    }
}

proc register_qn {name} {
    if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
        error "register $name is not one instance"
    }
    set iterm [[$::block findInst [lindex $::registers($name) 0]] findITerm QN]
    return [$iterm getNet]
}

# One new cell: its inputs on the nets given, its output on a new net named after it, which it returns.
proc gate {master name args} {
    set cell [$::db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell eco_c_$name]
    lappend ::added [$inst getName]
    foreach {pin_name net} $args {
        [$inst findITerm $pin_name] connect $net
    }
    set output [odb::dbNet_create $::block eco_c_${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

# A gate in front of one load pin: the pin's old net becomes the gate's first input.
proc gate_before {inst_name pin_name master name first args} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    set output [gate $master $name $first $old {*}$args]
    $iterm connect $output
}

# A gate behind a driver pin: the driver moves to a new net, which becomes the gate's first input, and the
# gate drives the old net and all its loads.
proc gate_after {inst_name pin_name master name first args} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    set raw [odb::dbNet_create $::block eco_c_${name}_raw]
    $iterm disconnect
    $iterm connect $raw
    set cell [$::db findMaster ${master}_ASAP7_75t_R]
    set inst [odb::dbInst_create $::block $cell eco_c_$name]
    lappend ::added [$inst getName]
    [$inst findITerm $first] connect $raw
    foreach {other net} $args {
        [$inst findITerm $other] connect $net
    }
    [$inst findITerm Y] connect $old
}

# RESETS
# Each reset as the registers behind it see it: the synchronizer's output, or the pin in test mode.
set scan_mode [port_net scan_mode]
set test_off [gate INVx1 test_off A $scan_mode]
set apb_running [gate AO22x1 apb_running A1 $scan_mode A2 [pin_net u_core_registers.u_apb_reset_sync.u_stage1 SETN] \
    B1 $test_off B2 [pin_net u_core_registers.u_apb_reset_sync.u_stage1 QN]]
set core_running [gate AO22x1 core_running A1 $scan_mode A2 [pin_net u_core_reset_sync.u_stage1 SETN] \
    B1 $test_off B2 [pin_net u_core_reset_sync.u_stage1 QN]]

# HELD WRITE DATA, BITS 5:2
# The APB side holds only the write data bits that the core reads, so bits 5:2 are new. Like bits 1:0
# they follow the bus while the request path is idle.
set request_idle [gate AND2x2 request_idle A [register_qn u_apb_regs.core_request] B [register_qn u_apb_regs.launch_pending]]
set request_busy [gate INVx1 request_busy A $request_idle]
foreach bit {2 3 4 5} {
    set port_loads [[port_net apb_pwdata\[$bit\]] getITerms]
    set data [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || [[$data getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
        error "apb_pwdata\[$bit\] has no input buffer"
    }
    set bus_qn [gate INVx1 bus_data_$bit A [[$data findITerm Y] getNet]]
    set held_qn($bit) [odb::dbNet_create $block eco_c_held_data_${bit}_qn]
    set held($bit) [gate AOI22x1 held_data_$bit A1 $request_idle A2 $bus_qn B1 $request_busy B2 $held_qn($bit)]
}
foreach bit {2 3 4 5} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] [db_name "u_apb_regs.core_write_data\[$bit\]\$_DFFE_PP_"]]
    lappend added [$inst getName]
    [$inst findITerm D] connect $held($bit)
    [$inst findITerm QN] connect $held_qn($bit)
}

# CORE REGISTER ACCESS
# A request is performed in the cycle that answers it, outside both resets, as the core registers decode it.
# Both resets come from their two-flop copies there, so that no asserting edge reaches way_disable's enable.
set request [pin_net u_core_registers.u_request_sync.u_stage1 QN]
set answer_ready [gate AND3x1 answer_ready A $request B [register_qn u_core_registers.core_acknowledge] \
    C [register_qn u_core_registers.awaiting_idle]]
set apb_quiet [gate INVx1 apb_quiet A [pin_net u_core_registers.u_apb_reset_hold.u_stage1 QN]]
set core_quiet [gate INVx1 core_quiet A [pin_net u_core_registers.u_core_reset_hold.u_stage1 QN]]
set perform [gate AND3x1 perform A $answer_ready B $apb_quiet C $core_quiet]

foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set address_qn($bit) [register_qn u_apb_regs.core_address\[$bit\]]
}
set upper_zero [gate AND4x1 upper_zero A $address_qn(11) B $address_qn(10) C $address_qn(9) D $address_qn(8)]
set middle_zero [gate AND4x1 middle_zero A $address_qn(7) B $address_qn(6) C $address_qn(5) D $address_qn(2)]
set address_4 [gate INVx1 address_4 A $address_qn(4)]
set word_4_or_6 [gate AND3x1 word_4_or_6 A $upper_zero B $middle_zero C $address_4]
set address_3 [gate INVx1 address_3 A $address_qn(3)]
set control_read [gate AND3x1 control_read A $perform B $word_4_or_6 C $address_qn(3)]
set status_read [gate AND3x1 status_read A $perform B $word_4_or_6 C $address_3]

# WAY DISABLE
# A write of CONTROL under strobe 0 that would set all four bits leaves them as they were.
set write_strobe [gate NOR2x1 write_strobe A [register_qn u_apb_regs.core_write] B [register_qn u_apb_regs.core_write_strobe\[0\]]]
set some_way_left [gate OR4x1 some_way_left A $held_qn(2) B $held_qn(3) C $held_qn(4) D $held_qn(5)]
set disable_write [gate AND3x1 disable_write A $control_read B $write_strobe C $some_way_left]
set disable_keep [gate INVx1 disable_keep A $disable_write]
foreach way {0 1 2 3} {
    set disable_qn($way) [odb::dbNet_create $block eco_c_way_disable_${way}_qn]
    set next [gate AOI22x1 way_disable_next_$way A1 $disable_write A2 $held_qn([expr {$way + 2}]) \
        B1 $disable_keep B2 $disable_qn($way)]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] [db_name "u_core_registers.way_disable\[$way\]\$_DFFE_PP_"]]
    lappend added [$inst getName]
    [$inst findITerm D] connect [gate AND2x2 way_disable_d_$way A $next B $apb_running]
    [$inst findITerm QN] connect $disable_qn($way)
    set disable($way) [gate INVx1 way_disable_$way A $disable_qn($way)]
}

# ACTIVE MASK
# Loaded from way_disable in a core reset and in the last cycle of a walk (walk_active with index 63).
set walk_active_qn [register_qn u_next_line.walk_active]
set walk_low [gate OR4x1 walk_low A $walk_active_qn B [register_qn u_next_line.walk_index\[0\]] \
    C [register_qn u_next_line.walk_index\[1\]] D [register_qn u_next_line.walk_index\[2\]]]
set walk_high [gate OR3x1 walk_high A [register_qn u_next_line.walk_index\[3\]] \
    B [register_qn u_next_line.walk_index\[4\]] C [register_qn u_next_line.walk_index\[5\]]]
set not_walk_last [gate OR2x2 not_walk_last A $walk_low B $walk_high]
set mask_keep [gate AND2x2 mask_keep A $core_running B $not_walk_last]
set mask_load [gate INVx1 mask_load A $mask_keep]
foreach way {0 1 2 3} {
    set enabled($way) [odb::dbNet_create $block eco_c_active_mask_${way}_qn]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] [db_name "u_next_line.active_mask\[$way\]\$_DFFE_PP_"]]
    lappend added [$inst getName]
    [$inst findITerm D] connect [gate AOI22x1 active_mask_next_$way A1 $mask_load A2 $disable_qn($way) \
        B1 $mask_keep B2 $enabled($way)]
    [$inst findITerm QN] connect $enabled($way)
    set disabled($way) [gate INVx1 active_mask_$way A $enabled($way)]
}

# REGISTER READS
# CONTROL returns way_disable in bits 5:2 and STATUS the active mask in bits 19:16. Both fields read 0 in B,
# so each new bit is ORed into its response register's next state.
foreach way {0 1 2 3} {
    set bit [expr {$way + 2}]
    gate_before "u_core_registers.core_read_data\[$bit\]\$_DFFE_PP_" D AO21x1 control_read_$way B A1 $control_read A2 $disable($way)
    set bit [expr {$way + 16}]
    gate_before "u_core_registers.core_read_data\[$bit\]\$_DFFE_PP_" D AO21x1 status_read_$way B A1 $status_read A2 $disabled($way)
}

# LOOKUP MASK
# A disabled way's valid bit reads 0 at the tag array's output, so no lookup hits it and no entry of it is selected.
foreach way {0 1 2 3} {
    gate_after u_tag_way$way.u_macro {rdata_out[63]} AND2x2 valid_$way A B $enabled($way)
}

# MISS WAY
# A lookup that misses takes the lowest enabled way. miss_valid's next state is the miss of the cycle outside
# a core reset, and stage_way and fetch_way hold way 0 then, so the way is ORed in.
set miss_way_1 [gate NOR2x1 miss_way_1 A $enabled(0) B $enabled(1)]
set miss_way_0 [gate OA21x2 miss_way_0 A1 $enabled(1) A2 $disabled(2) B $disabled(0)]
set miss_taken [pin_net "u_next_line.miss_valid\$_DFF_P_" D]
foreach register {stage_way fetch_way} suffix {_DFFE_PP_ _DFF_P_} {
    foreach bit {0 1} {
        gate_before "u_next_line.$register\[$bit\]\$$suffix" D AO21x1 ${register}_$bit B A1 $miss_taken A2 [set miss_way_$bit]
    }
}

# VICTIM REMAP
# The stored victim holds the pair bit and its own pair's bit. A pair with both ways disabled gives way to
# the other pair, whose bit is read from the set's pseudo-LRU at the write address; a disabled way gives way
# to its pair partner. Every load of the stored victim but the scan chain takes the remapped way, its own
# next state included.
foreach bit {2 3 4 5 6 7} {
    set set_qn($bit) [register_qn u_fill_unit.write_address\[$bit\]]
    set set_bit($bit) [gate INVx1 set_bit_$bit A $set_qn($bit)]
}
foreach level {0 1 2} {
    set low [expr {2 + 2 * $level}]
    set high [expr {$low + 1}]
    set select($level,0) [gate AND2x2 select_${level}_0 A $set_qn($high) B $set_qn($low)]
    set select($level,1) [gate AND2x2 select_${level}_1 A $set_qn($high) B $set_bit($low)]
    set select($level,2) [gate AND2x2 select_${level}_2 A $set_bit($high) B $set_qn($low)]
    set select($level,3) [gate AND2x2 select_${level}_3 A $set_bit($high) B $set_bit($low)]
}

# One of 64 sets, four at a level, on the inverted tree bits that the flops give.
proc read_lru {tree_bit} {
    global select
    for {set set 0} {$set < 64} {incr set} {
        set inputs($set) [register_qn u_fill_unit.lru\[$set\]\[$tree_bit\]]
    }
    set count 64
    foreach level {0 1 2} {
        for {set group 0} {$group < $count / 4} {incr group} {
            set name lru_${tree_bit}_${level}_$group
            set base [expr {4 * $group}]
            set partial [gate AO222x2 ${name}_low A1 $select($level,0) A2 $inputs($base) \
                B1 $select($level,1) B2 $inputs([expr {$base + 1}]) C1 $select($level,2) C2 $inputs([expr {$base + 2}])]
            set outputs($group) [gate AO21x1 $name A1 $select($level,3) A2 $inputs([expr {$base + 3}]) B $partial]
        }
        set count [expr {$count / 4}]
        array unset inputs
        array set inputs [array get outputs]
        array unset outputs
    }
    return $inputs(0)
}
set lru_1_qn [read_lru 1]
set lru_2_qn [read_lru 2]

set victim_0 "u_fill_unit.victim_way\[0\]\$_DFFE_PP_"
set victim_1 "u_fill_unit.victim_way\[1\]\$_DFFE_PP_"
set stored_0_qn [pin_net $victim_0 QN]
set stored_1_qn [pin_net $victim_1 QN]
set stored_1 [gate INVx1 stored_1 A $stored_1_qn]
set pair0_off $miss_way_1
set pair1_on [gate OR2x2 pair1_on A $enabled(2) B $enabled(3)]
set victim_pair [gate AO21x1 victim_pair A1 $pair1_on A2 $stored_1 B $pair0_off]
set other_bit_qn [gate AO22x1 other_bit_qn A1 $stored_1 A2 $lru_1_qn B1 $stored_1_qn B2 $lru_2_qn]
set pair_changed [gate XOR2x1 pair_changed A $victim_pair B $stored_1]
set pair_kept [gate INVx1 pair_kept A $pair_changed]
set within_qn [gate AO22x1 within_qn A1 $pair_kept A2 $stored_0_qn B1 $pair_changed B2 $other_bit_qn]
set within [gate INVx1 within A $within_qn]
set upper_way [gate AO21x1 upper_way A1 $enabled(3) A2 $within B $disabled(2)]
set lower_way [gate AO21x1 lower_way A1 $enabled(1) A2 $within B $disabled(0)]

# The stored flops move to new nets that keep only their remap inputs and the scan chain; the remap then
# drives the old nets in the flops' polarity.
# A chain link that passes a buffer on the old net moves too.
proc chain_inputs {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend inputs $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend inputs {*}[chain_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $inputs
}

foreach flop [list $victim_0 $victim_1] old [list $stored_0_qn $stored_1_qn] index {0 1} {
    set raw [odb::dbNet_create $block eco_c_victim_${index}_raw]
    set moving [chain_inputs $old]
    foreach iterm [$old getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {$inst_name eq [db_name $flop] || [lsearch -exact $added $inst_name] >= 0} {
            lappend moving $iterm
        }
    }
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $raw
    }
}

proc drive {master name net args} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] eco_c_$name]
    lappend ::added [$inst getName]
    foreach {pin_name input} $args {
        [$inst findITerm $pin_name] connect $input
    }
    [$inst findITerm Y] connect $net
}
drive INVx2 victim_1 $stored_1_qn A $victim_pair
drive AOI22x1 victim_0 $stored_0_qn A1 $victim_pair A2 $upper_way B1 $stored_1_qn B2 $lower_way

# ENABLES OF THE ARRAYS
# Fill and pointer writes never reach a disabled way's tag array, while the walk still clears all four.
# A disabled way's data banks are neither read nor written. The tag arrays' read enable lies on the
# next-line loop and is left as it is.
set walk_active [gate INVx1 walk_active A $walk_active_qn]
foreach way {0 1 2 3} {
    gate_before u_tag_way$way.u_macro wen_in OA21x2 tag_write_$way B A1 $enabled($way) A2 $walk_active
    foreach half {0 1} {
        gate_before u_data_way${way}_half$half.u_macro ce_in AND2x2 bank_enable_${way}_$half A B $enabled($way)
        gate_before u_data_way${way}_half$half.u_macro we_in AND2x2 bank_write_${way}_$half A B $enabled($way)
    }
}

# SUPPLIES AND CHANGES
global_connect
set file [open $eco_dir/1_edit.changes w]
foreach name $added {
    puts $file "added $name"
}
close $file
puts "EDIT: [llength $added] cells added"
write_db $eco_dir/1_edit.odb
