# 2 pF on the leaf net of one core_clk register, as a large stray load on the clock would give
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || ![string match clknet* [$leaf getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    if {[lsearch [get_property $pin clocks] [get_clocks core_clk]] < 0} continue
    puts "loaded leaf net: [$leaf getName]"
    set_load 2.0 [get_nets [$leaf getName]]
    break
}
