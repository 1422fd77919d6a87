source eco/setup.tcl

# The clock arrival at every register sink of the leaf nets named in LEAF_NETS, at both corners, on the
# database and sign-off parasitics given.
read_db $::env(LEAF_DB)
read_sdc constraints/func_b.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(LEAF_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(LEAF_SPEF_DIR)/FF.spef

set block [ord::get_db_block]
foreach name $::env(LEAF_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no leaf net $name"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach corner {slow fast} {
            with_output_to_variable text {report_arrival -scene $corner $pin}
            if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
                error "no rising clock arrival at [get_full_name $pin] in the $corner corner"
            }
            puts "ARRIVAL $name $corner [string map {\\ ""} [$inst getName]] $late"
        }
    }
}
