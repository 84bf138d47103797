source flow/common.tcl
source scripts/wire_layers.tcl

set stage route
if {[info exists ::env(CORRELATION_STAGE)]} {
    set stage $::env(CORRELATION_STAGE)
}
set endpoints 50
foreach path [list $build_dir/$stage.odb $build_dir/place.odb $build_dir/${stage}_slow.spef] {
    if {![file readable $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}

read_db $build_dir/$stage.odb
read_corners
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/${stage}_slow.spef
set block [ord::get_db_block]

# worst setup endpoints at the slow corner, with the nets of their paths
set report $build_dir/reports/correlation_paths.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack \
    -fields {net cap slew} -corner slow
sta::redirect_file_end

set paths {}
set nets {}
set slack ""
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
        set nets {}
    } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
        lappend nets $net
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
        lappend paths [list $endpoint $slack $nets]
    }
}
close $file
if {[llength $paths] == 0} {
    puts "FAIL no paths read from $report"
    exit 1
}
set paths [lrange [lsort -real -index 1 $paths] 0 [expr {$endpoints - 1}]]

# lengths
# placed: the pins' half-perimeter in the placed database; routed: the same in this one;
# global: the guides; detailed: the wires, by layer
proc half_perimeter {net} {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {$x0 == inf} {
        return 0.0
    }
    return [um [expr {$x1 - $x0 + $y1 - $y0}]]
}

proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return [um $length]
}


set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $build_dir/place.odb
set placed_block [[$placed_db getChip] getBlock]

set out [open $build_dir/reports/route_correlation.rpt w]
puts $out [format "%-8s %-7s %-7s %-7s %-7s %-7s %-16s %s" slack placed routed global detailed fanout driver "net and layers"]
set causes [dict create moved 0 global 0 detailed 0 none 0]
set seen [dict create]
foreach entry $paths {
    lassign $entry endpoint slack nets
    puts $out "endpoint $endpoint, slack $slack ns"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        set routed [half_perimeter $net]
        set placed_net [$placed_block findNet $name]
        set placed [expr {$placed_net eq "NULL" ? $routed : [half_perimeter $placed_net]}]
        set global [guide_length $net]
        set layers [expr {[$net getWire] eq "NULL" ? [dict create] : [wire_layers [$net getWire]]}]
        set detailed [um [tcl::mathop::+ 0 {*}[dict values $layers]]]
        set layer_text [join [lmap {layer length} $layers {format "%s %.0f" $layer [um $length]}] ", "]
        puts $out [format "%8s %7.0f %7.0f %7.0f %7.0f %7d %-16s %s (%s)" "" $placed $routed $global $detailed \
            [expr {[llength [$net getITerms]] - 1}] $driver $name $layer_text]

        # cause of the longest growth, each net once
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cause none
        if {$routed > 1.5 * $placed + 50.0} {
            set cause moved
        } elseif {$global > 1.5 * $routed + 50.0} {
            set cause global
        } elseif {$detailed > 1.3 * $global + 50.0} {
            set cause detailed
        }
        dict incr causes $cause
    }
}
puts $out ""
puts $out "nets by cause of growth: $causes"
puts $out "moved: routed half-perimeter over 1.5 times the placed one plus 50 um"
puts $out "global: guides over 1.5 times the routed half-perimeter plus 50 um"
puts $out "detailed: wires over 1.3 times the guides plus 50 um"
close $out
puts "nets by cause of growth: $causes"
