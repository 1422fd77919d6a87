source flow/setup.tcl
load_stage 7_global_place

proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found [list $inst {*}[$inst getLocation]]
        }
    }
    return $found
}

# The net that a flop drives on QN, made if the flop drives nothing yet.
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Removes a net that nothing reads, with its driver, and so on back through the driver's inputs.
proc drop_dead_logic {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[$pin isInputSignal]} {
                return
            }
        }
        set next NULL
        if {$driver ne "NULL"} {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set next [$pin getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Chain of flops from scan_in[INDEX] to scan_out[INDEX]. SDFH has only QN, so every stage inverts.
proc stitch {index flops} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The port was tied low until now.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    drop_dead_logic $tied
    puts "chain $index: [llength $flops] flops"
}

# Order of a serpentine through a slice: south along its west half, north along its east half, so that
# both ends are near the north edge where the scan ports are.
proc serpentine {slice} {
    set by_x [lsort -integer -index 1 $slice]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    lmap entry [concat $down $up] { lindex $entry 0 }
}

# CORE CHAINS
# Sixteen chains on clk, each a serpentine through one of sixteen slices of equal count from west to east.
set core [lsort -integer -index 1 [scan_flops clk]]
set chains 16
set count [llength $core]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    stitch $chain [serpentine [lrange $core $first $last]]
}

# APB CHAIN
stitch 16 [serpentine [scan_flops pclk]]

# CONSTRAINT CHECK
# With the chains stitched, every endpoint has a clock and a constraint. Only the resets lack an input
# delay, since set_max_delay bounds them.
with_output_to_variable findings {check_setup -verbose}
puts $findings
if {[regexp -nocase {unconstrained endpoint|unclocked|combinational loop|multiple clocks|generated clock} $findings]} {
    error "check_setup finds unconstrained or unclocked paths"
}

save_stage 8_stitch
