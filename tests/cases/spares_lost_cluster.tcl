# the cluster furthest from the core centre is lost, and another loses its xor
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set furthest ""
set furthest_distance 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_0 [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $middle_x) + abs([$box yMin] - $middle_y)}]
    if {$distance > $furthest_distance} {
        set furthest [string range [$inst getName] 0 7]
        set furthest_distance $distance
    }
}
foreach inst [$block getInsts] {
    if {[string match ${furthest}_* [$inst getName]] || [$inst getName] eq "spare_00_xor2"} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
}
