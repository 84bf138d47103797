source flow/common.tcl

# routed length of every signal net by layer, for the fit of the layer values to the extraction
set stage route
if {[info exists ::env(LAYER_RC_STAGE)]} {
    set stage $::env(LAYER_RC_STAGE)
}
if {![file readable $build_dir/$stage.odb]} {
    puts "FAIL missing $build_dir/$stage.odb"
    exit 1
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc wire_layers {wire} {
    set layers [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr layers [[$decoder getLayer] getName] $length
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                  $odb::dbWireDecoder_VWIRE]} {
            set last ""
        }
    }
    return $layers
}

set out [open $build_dir/reports/layer_lengths_$stage.txt w]
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set layers [wire_layers [$net getWire]]
    puts $out "[$net getName] [string tolower [$net getSigType]] [join [lmap {layer length} $layers {format "%s=%.2f" $layer [um $length]}] " "]"
    incr nets
}
close $out
puts "nets written: $nets"
