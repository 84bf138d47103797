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
