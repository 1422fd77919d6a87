source flow/setup.tcl
read_db $::env(NETLIST_DB)

# Taps, fillers and decaps have no function and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
