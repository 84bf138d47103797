# one lane gate's gated clock without the wide rule, found by the gate as the tree stage finds it
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *lane_gate* [$inst getName]]} {
        [[$inst findITerm GCLK] getNet] setNonDefaultRule NULL
        break
    }
}
