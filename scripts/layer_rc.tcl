source flow/common.tcl
source scripts/wire_layers.tcl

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
