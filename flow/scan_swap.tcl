source flow/setup.tcl
load_stage 5_pdn

# Synchronizer stages are the kit flops u_stage0 and u_stage1 that sync_2ff and reset_sync instantiate.
proc is_synchronizer {name} {
    foreach pattern {*u_sync* *u_reset_sync* *.u_stage0 *.u_stage1 */u_stage0 */u_stage1} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The scan twin has two more pins, so it replaces the flop under the same name.
proc swap_to_scan {inst master scan_enable} {
    set name [$inst getName]
    set twin [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
}

# SCAN FLOPS
# Every flop takes its scan twin of the same drive and threshold, except the synchronizer stages, which
# stay plain kit flops. The enable is wired now, so that placement sees its load.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        lappend kept $name
        continue
    }
    swap_to_scan $inst SDFHx${drive}_ASAP7_75t_$vt $scan_enable
    incr swapped
}
if {$swapped == 0} {
    error "no flop was swapped for its scan twin"
}
global_connect
puts "scan flops: $swapped, synchronizer flops kept: [llength $kept]"
foreach name [lsort $kept] {
    puts "  kept $name"
}

save_stage 6_scan
