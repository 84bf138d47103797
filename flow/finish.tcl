source flow/common.tcl
set start [clock seconds]

read_db $build_dir/sram_clock.odb

# port pins
# Each signal port's pin covers its bond pad on TopMetal2, above the top signal layer of the specification.
# The bond pad carries the same rectangle on every metal, so the pin is moved down to TopMetal1 over it.
set block [ord::get_db_block]
set top_signal [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        set moved [odb::dbBPin_create $bterm]
        odb::dbBox_create $moved $top_signal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $moved setPlacementStatus FIRM
        odb::dbBPin_destroy $pin
    }
}

# clock net names
# the clock tree stage names each of its own buffers and the net that the buffer drives alike, which Verilog refuses
# and which makes a SPEF reader take the net's inner nodes for pins of the buffer, so each such net is renamed
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# supplies
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/finish_[string tolower $net].rpt
}

# database and netlist
write_db $build_dir/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/6_final.v

# the stream step reads its DEF from the flow's results folder, because the layer file finds the LEFs relative to it
set results $build_dir/results/ihp-sg13g2/ingleton_rar/base
file mkdir $results
write_def $results/6_final.def
stage_time finish $start
