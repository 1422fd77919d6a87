source flow/setup.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]

switch $::env(CASE_KIND) {
    macro {
        # The tag array of way 1 is turned by 90 degrees and moved onto way 0.
        set moved [$block findInst u_tag_way1.u_macro]
        set target [$block findInst u_tag_way0.u_macro]
        $moved setPlacementStatus PLACED
        $moved setOrient R90
        $moved setLocation {*}[$target getLocation]
        $moved setPlacementStatus FIRM
    }
    supply {
        # The first flop of the APB registers loses its VDD pin.
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_apb_regs.* [$inst getName]]} {
                [$inst findITerm VDD] disconnect
                puts "disconnected [$inst getName]/VDD"
                break
            }
        }
    }
}
write_db $::env(CASE_OUT)
