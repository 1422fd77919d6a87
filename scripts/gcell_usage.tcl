set database $::env(GCELL_DB)
set output $::env(GCELL_OUT)

proc fail {message} {
    puts "FAIL gcell usage: $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$database holds no gcell grid, so it was not globally routed"
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set stream [open $output w]

# GCELLS
# Usage counts the blocked tracks and the layer adjustment along with the wires, so a gcell is full at
# 100% and overflows above it.
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set box [lmap value [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]] {
                expr {$value / double($dbu)}
            }]
            puts $stream "gcell $name $box [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]"
        }
    }
}

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        puts $stream "macro [$inst getName] $corners"
    }
}
close $stream
puts "wrote $output: [llength $xs] x [llength $ys] grid lines"
