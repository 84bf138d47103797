source flow/common.tcl
set start [clock seconds]
set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "route"}]
set input $::env(ECO_ROUTE_IN)
set output $::env(ECO_ROUTE_OUT)
set work [file rootname $output]_route
file mkdir $work

# the patch's nets, and the neighbours that earlier rounds of this stage freed (neighbours.txt)
proc read_touched {} {
    set touched [dict create]
    foreach path [list $::env(ECO_ROUTE_NETS) $::work/neighbours.txt] {
        if {$path eq "$::work/neighbours.txt" && ![file exists $path]} continue
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            set name [string trim $line]
            if {$name ne ""} {
                dict set touched $name 1
            }
        }
        close $file
    }
    return $touched
}

# spares at faults
# the spare gates whose pins on a named touched net lie within 1 um of a fault that the router or the checker
# leaves; they are added to blocked_spares.txt beside the stage's database, which the patch stage passes over
# when it is run again
proc note_blocked_spares {reports block touched} {
    set margin 1000
    set found {}
    foreach report $reports {
        if {![file exists $report]} continue
        set file [open $report]
        set nets {}
        foreach line [split [read $file] "\n"] {
            set line [string trim $line]
            if {[string match "srcs:*" $line]} {
                set nets [lmap source [regexp -all -inline {\S+} $line] {
                    expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
            } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line - x1 y1 x2 y2]} {
                set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
                foreach name $nets {
                    if {![dict exists $touched $name]} continue
                    set net [$block findNet $name]
                    if {$net eq "NULL"} continue
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        if {![regexp {^spare_\d+_} [$inst getName]]} continue
                        set pin [$iterm getBBox]
                        if {[$pin xMin] - $margin <= [lindex $box 2] && [lindex $box 0] <= [$pin xMax] + $margin && \
                                [$pin yMin] - $margin <= [lindex $box 3] && [lindex $box 1] <= [$pin yMax] + $margin} {
                            lappend found [$inst getName]
                        }
                    }
                }
            }
        }
        close $file
    }
    set found [lsort -unique $found]
    if {[llength $found] > 0} {
        set path [file join [file dirname $::output] blocked_spares.txt]
        set file [open $path a]
        puts $file [join $found "\n"]
        close $file
        puts "spares at the faults, added to $path: [join $found {, }]"
    }
    return $found
}

# branch nets: name, the old pin that the branch starts from, and the new pins
proc read_branches {path} {
    set branches [dict create]
    if {![file exists $path]} {
        return $branches
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 3} {
            dict set branches [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $file
    return $branches
}

# wire decoding
# the decoder's getRect has no tcl binding, so a patch's four offsets are read from the wire's own data
proc decode_wire {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set lines {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 { lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1 - 2 - 3 { lappend lines [list junction [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend lines [list point {*}[$decoder getPoint]] }
            5 { lappend lines [list point {*}[$decoder getPoint_ext]] }
            6 { lappend lines [list via [[$decoder getVia] getName]] }
            7 { lappend lines [list techvia [[$decoder getTechVia] getName]] }
            8 {
                set index [$decoder getJunctionId]
                lappend lines [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend lines [list bterm [[$decoder getBTerm] getName]] }
            11 { lappend lines [list rule] }
            default { error "wire of [[$wire getNet] getName]: opcode $opcode is not handled" }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $lines
}

# shapes of a wire, one {layer box} or {via name x y} each
# the path iterator skips patches, so they come from the decoder: each is an offset box on its path's layer
# round the path's last point
proc wire_shapes {wire} {
    set tech [[[$wire getBlock] getDataBase] getTech]
    set shapes {}
    set layer ""
    foreach line [decode_wire $wire] {
        switch [lindex $line 0] {
            path - junction {
                set layer [lindex $line 1]
            }
            point {
                lassign $line - x y
            }
            techvia - via {
                set via [$tech findVia [lindex $line 1]]
                if {$via eq "NULL"} {
                    set via [[$wire getBlock] findVia [lindex $line 1]]
                }
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            }
            rect {
                lassign $line - x1 y1 x2 y2
                lappend shapes [list [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                    [expr {$y + $y2}]]
            }
        }
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

# routing session
# it reads the design from a DEF, because the router crashes in such a session read from the odb
if {$step eq "held"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_lef $io_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    read_def $work/held.def
    set block [ord::get_db_block]
    set touched [read_touched]
    set branches [read_branches $work/branches.txt]

    # branch nets
    # a touched net wired on Via3 or above keeps its wire. here that wire becomes the special wiring of a held twin
    # net, but for one Metal2 or Metal3 segment, the one nearest the new pins, which becomes a pin of the net
    # itself; the net keeps only its new pins, so that the router adds a branch on Metal1 to Metal3 from that
    # segment to them. a branch that lands on the old wire's metal adds no via beside the old ones, which a
    # branch to an old cell pin did (a cut spacing fault at the pin). the router treats a net with special wiring
    # of its own as routed, which is why the wire goes to a twin. faults between a net and its twin are not faults
    # of the layout, where both are one net, and the checks of the spliced database judge that net whole.
    set twins [dict create]
    set taps [dict create]
    dict for {name anchor} $branches {
        set net [$block findNet $name]
        set wire [$net getWire]
        lassign $anchor anchor_pin new_pins
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $new_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] >= 0} {
                set box [$iterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set shapes [wire_shapes $wire]
        set tap ""
        set best 1e30
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} continue
            lassign $shape layer x1 y1 x2 y2
            if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 3} continue
            if {max($x2 - $x1, $y2 - $y1) < [dbu 2]} continue
            set distance [expr {abs(($x1 + $x2) / 2 - $cx) + abs(($y1 + $y2) / 2 - $cy)}]
            if {$distance < $best} {
                set best $distance
                set tap $shape
            }
        }
        if {$tap eq ""} {
            error "branch net $name: no Metal2 or Metal3 segment of 2 um or more to branch from"
        }
        set twin [odb::dbNet_create $block "${name}_eco1_held"]
        set swire [odb::dbSWire_create $twin ROUTED]
        foreach shape $shapes {
            if {$shape eq $tap} continue
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
            } else {
                odb::dbSBox_create $swire {*}$shape COREWIRE
            }
        }
        $twin setSpecial
        odb::dbWire_destroy $wire
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $new_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] < 0} {
                $iterm disconnect
            }
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
        }
        set bterm [odb::dbBTerm_create $net "${name}_eco1_tap"]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$tap
        $bpin setPlacementStatus FIRM
        dict set twins [$twin getName] $name
        dict set taps [$bterm getName] $name
        lassign $tap layer x1 y1 x2 y2
        puts [format "branch net %s: from its %s segment (%.2f %.2f) to (%.2f %.2f), %.1f um from the new pins, to %s; \
its other wire held as %s" $name [$layer getName] [um $x1] [um $y1] [um $x2] [um $y2] [um $best] [join $new_pins {, }] \
            [$twin getName]]
    }

    # held nets
    # every other net becomes special, each shape of its wire a special box, so that the detailed router
    # keeps it as a fixed obstacle and global routing leaves it alone and takes its shapes as blockages. the
    # boxes are typed COREWIRE, because the detailed router extends a special box of type NONE by half its
    # width at both ends, and then saw spacing faults 0.1 um short of the real wire ends.
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            foreach shape [wire_shapes $wire] {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape - via x y
                    odb::dbSBox_create $swire $via $x $y COREWIRE
                } else {
                    odb::dbSBox_create $swire {*}$shape COREWIRE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "nets held as special wiring: $held"
    stage_time held $start

    # route of the touched nets
    route_layers
    set_routing_layers -signal Metal1-Metal3
    global_route -allow_congestion -verbose
    set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 20}]
    detailed_route -output_drc $work/drc.rpt -droute_end_iter $iterations -verbose 1
    stage_time detailed_route $start

    set markers 0
    set twin_faults 0
    set report [open $work/drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {![string match "srcs:*" [string trim $line]]} continue
        set nets {}
        foreach source [regexp -all -inline {\S+} $line] {
            if {[string match net:* $source]} {
                set name [string range $source 4 end]
                lappend nets [expr {[dict exists $twins $name] ? [dict get $twins $name] : $name}]
            }
        }
        if {[llength $nets] == 2 && [lindex $nets 0] eq [lindex $nets 1] && [dict exists $branches [lindex $nets 0]]} {
            incr twin_faults
        } else {
            incr markers
        }
    }
    close $report
    puts "router faults between a branch net and its held twin, one net in the layout: $twin_faults"

    # wires for the splice
    set file [open $work/routed.txt w]
    puts $file [list markers $markers]
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        puts $file [list net $name]
        if {$wire eq "NULL"} continue
        foreach line [decode_wire $wire] {
            # the tap pin exists only in this session
            if {[lindex $line 0] eq "bterm" && [dict exists $taps [lindex $line 1]]} continue
            puts $file $line
        }
    }
    foreach via [$block getVias] {
        puts $file [list viadef [$via getName] [lsort [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]]
    }
    close $file
    exit
}

if {$step eq "verify"} {
    read_db $output
    set block [ord::get_db_block]
    set before_db [odb::dbDatabase_create]
    odb::read_db $before_db $input
    set before [[$before_db getChip] getBlock]
    set touched [read_touched]
    set via3 [[[[ord::get_db] getTech] findLayer Via3] getNumber]
    set failed 0
    file delete {*}[glob -nocomplain $work/check_drc_*.rpt]

    proc report_check {name differences} {
        if {[llength $differences] == 0} {
            puts "check $name: pass"
            return
        }
        puts "check $name: FAIL, [llength $differences] differences"
        foreach difference [lrange $differences 0 9] {
            puts "  $difference"
        }
        incr ::failed
    }

    proc cells {block} {
        set cells [dict create]
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
        }
        return $cells
    }

    proc net_terms {net} {
        set terms [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        return [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }

    proc encoding {wire} {
        if {$wire eq "NULL"} {
            return {}
        }
        set entries {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend entries [$wire getOpcode $index] [$wire getData $index]
        }
        return $entries
    }

    proc special_boxes {net} {
        set boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend boxes [list [$swire getWireType] via [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
                } else {
                    lappend boxes [list [$swire getWireType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] [$box getWireShapeType]]
                }
            }
        }
        return $boxes
    }

    # shapes on via3 and above
    # a via counts by its top layer, so a via3 cut from metal3 to metal4 is among them
    proc upper_shapes {block} {
        set shapes {}
        foreach net [$block getNets] {
            set name [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                foreach shape [wire_shapes $wire] {
                    if {[lindex $shape 0] eq "via"} {
                        lassign $shape - via x y
                        if {[[$via getTopLayer] getNumber] > $::via3} {
                            lappend shapes [list $name via [$via getName] $x $y]
                        }
                    } elseif {[[lindex $shape 0] getNumber] >= $::via3} {
                        lappend shapes [list $name [[lindex $shape 0] getName] {*}[lrange $shape 1 end]]
                    }
                }
            }
            foreach box [special_boxes $net] {
                if {[lindex $box 1] eq "via"} {
                    set via [[[ord::get_db] getTech] findVia [lindex $box 2]]
                    if {$via eq "NULL"} {
                        set via [$block findVia [lindex $box 2]]
                    }
                    if {[[$via getTopLayer] getNumber] <= $::via3} continue
                } elseif {[[[[ord::get_db] getTech] findLayer [lindex $box 1]] getNumber] < $::via3} {
                    continue
                }
                lappend shapes [list $name special {*}$box]
            }
        }
        foreach fill [$block getFills] {
            lappend shapes [list fill [[$fill getTechLayer] getName] [$fill xMin] [$fill yMin] [$fill xMax] [$fill yMax]]
        }
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return [lsort $shapes]
    }

    proc via_definitions {block} {
        set definitions [dict create]
        foreach via [$block getVias] {
            dict set definitions [$via getName] [lsort [lmap box [$via getBoxes] {
                list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
        }
        return $definitions
    }

    # cells
    set differences {}
    set cells_before [cells $before]
    set cells_after [cells $block]
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $cells_after $name] ne $cell} {
            lappend differences "$name: $cell, now [dict get $cells_after $name]"
        }
    }
    foreach name [dict keys $cells_after] {
        if {![dict exists $cells_before $name]} {
            lappend differences "$name added"
        }
    }
    report_check "cells unchanged ([dict size $cells_before])" $differences

    # nets
    set terms_differences {}
    set wire_differences {}
    set special_differences {}
    set compared 0
    foreach net [$before getNets] {
        set name [$net getName]
        set after [$block findNet $name]
        if {$after eq "NULL"} {
            lappend terms_differences "$name removed"
            continue
        }
        if {[net_terms $net] ne [net_terms $after] || [$net isSpecial] != [$after isSpecial]} {
            lappend terms_differences "$name: connections or special flag changed"
        }
        if {[special_boxes $net] ne [special_boxes $after]} {
            lappend special_differences "$name: special wiring changed"
        }
        if {[dict exists $touched $name]} continue
        if {[encoding [$net getWire]] ne [encoding [$after getWire]]} {
            lappend wire_differences "$name: wire encoding changed"
        }
        incr compared
    }
    if {[llength [$block getNets]] != [llength [$before getNets]]} {
        lappend terms_differences "[llength [$block getNets]] nets, [llength [$before getNets]] before"
    }
    report_check "net connections unchanged" $terms_differences
    report_check "special wiring unchanged" $special_differences
    report_check "wires of the $compared other nets byte-identical" $wire_differences

    # upper layers
    set upper_before [upper_shapes $before]
    set upper_after [upper_shapes $block]
    set differences {}
    foreach shape $upper_before {
        if {[lsearch -sorted -exact $upper_after $shape] < 0} {
            lappend differences "removed: $shape"
        }
    }
    foreach shape $upper_after {
        if {[lsearch -sorted -exact $upper_before $shape] < 0} {
            lappend differences "added: $shape"
        }
    }
    report_check "shapes on Via3 and above unchanged ([llength $upper_before])" $differences

    set differences {}
    set vias_after [via_definitions $block]
    dict for {name boxes} [via_definitions $before] {
        if {![dict exists $vias_after $name] || [dict get $vias_after $name] ne $boxes} {
            lappend differences "via $name changed or removed"
        }
    }
    report_check "via definitions unchanged" $differences

    # touched nets
    # lengths follow each path from point to point on its layer; a via moves the path to its other layer
    set lengths [dict create]
    set unrouted {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend unrouted "$name: no such net"
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [net_terms $net]] > 1} {
                lappend unrouted "$name: no wire"
            }
            continue
        }
        set tech [[ord::get_db] getTech]
        set layer ""
        set last ""
        foreach line [decode_wire $wire] {
            switch [lindex $line 0] {
                path {
                    set layer [lindex $line 1]
                    set last ""
                }
                point {
                    lassign $line - x y
                    if {$last ne ""} {
                        lassign $last last_x last_y
                        dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    }
                    set last [list $x $y]
                }
                techvia - via {
                    set via [$tech findVia [lindex $line 1]]
                    if {$via eq "NULL"} {
                        set via [$block findVia [lindex $line 1]]
                    }
                    set bottom [[$via getBottomLayer] getName]
                    dict incr lengths "via [[[$via getBottomLayer] getUpperLayer] getName]"
                    set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                }
            }
        }
    }
    puts "touched nets: [dict size $touched]"
    foreach key [lsort [dict keys $lengths]] {
        if {[string match via* $key]} {
            puts [format "  %-20s %d" $key [dict get $lengths $key]]
        } elseif {![string match *-via $key]} {
            puts [format "  %-20s %.2f um" $key [um [dict get $lengths $key]]]
        }
    }
    report_check "touched nets routed" $unrouted

    # connectivity of the touched nets
    # each wire shape, via layer and pin shape is a node, joined where two on one layer touch or overlap;
    # a net is connected when its pins and its wire form one group
    proc touching {a b} {
        lassign $a layer_a ax1 ay1 ax2 ay2
        lassign $b layer_b bx1 by1 bx2 by2
        return [expr {$layer_a == $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
    }

    proc find_root {parents node} {
        while {[lindex $parents $node] != $node} {
            set node [lindex $parents $node]
        }
        return $node
    }

    set opens {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set nodes {}
        set groups {}
        foreach shape [wire_shapes [$net getWire]] {
            set group [llength $groups]
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                foreach box [$via getBoxes] {
                    lappend nodes [list [[$box getTechLayer] getNumber] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    lappend groups $group
                }
            } else {
                lappend nodes [list [[lindex $shape 0] getNumber] {*}[lrange $shape 1 end]]
                lappend groups $group
            }
        }
        set wire_nodes [llength $nodes]
        foreach iterm [$net getITerms] {
            set group [llength $groups]
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                lappend nodes [list [$layer getNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend groups $group
            }
        }
        foreach bterm [$net getBTerms] {
            set group [llength $groups]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend nodes [list [[$box getTechLayer] getNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend groups $group
                }
            }
        }
        set parents $groups
        for {set a 0} {$a < [llength $nodes]} {incr a} {
            for {set b [expr {$a + 1}]} {$b < [llength $nodes]} {incr b} {
                if {[touching [lindex $nodes $a] [lindex $nodes $b]]} {
                    set root_a [find_root $parents $a]
                    set root_b [find_root $parents $b]
                    if {$root_a != $root_b} {
                        lset parents $root_a $root_b
                    }
                }
            }
        }
        set roots [lsort -unique [lmap index [lsearch -all $parents *] {find_root $parents $index}]]
        if {[llength $roots] != 1} {
            lappend opens "$name: [llength $roots] separate parts ([llength [net_terms $net]] pins, $wire_nodes wire shapes)"
        }
    }
    report_check "touched nets connected" $opens

    # design rules round the touched nets
    # the router's checker looks at the spliced database with every net as it is, in a box 2 um round each
    # touched net, and a fault counts when it names a touched net
    set faults {}
    set others 0
    set index 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lappend xs [lindex $shape 2]
                lappend ys [lindex $shape 3]
            } else {
                lappend xs [lindex $shape 1] [lindex $shape 3]
                lappend ys [lindex $shape 2] [lindex $shape 4]
            }
        }
        set margin [dbu 2]
        set report $work/check_drc_[incr index].rpt
        drt::check_drc -output_file $report -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
            [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
            [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
        set file [open $report]
        set type ""
        foreach line [split [read $file] "\n"] {
            set line [string trim $line]
            if {[string match "violation type:*" $line]} {
                set type [string trim [string range $line 15 end]]
            } elseif {[string match "srcs:*" $line]} {
                set sources {}
                foreach source [regexp -all -inline {\S+} $line] {
                    if {[string match net:* $source]} {
                        lappend sources [string range $source 4 end]
                    }
                }
                set named [lmap source $sources {expr {[dict exists $touched $source] ? $source : [continue]}}]
                if {[llength $named] > 0} {
                    lappend faults "$type: [join $sources {, }]"
                } else {
                    incr others
                }
            }
        }
        close $file
    }
    puts "design rule faults near the touched nets that name only other nets: $others"
    report_check "design rules of the touched nets" [lsort -unique $faults]
    if {[llength $faults] > 0} {
        note_blocked_spares [glob -nocomplain $work/check_drc_*.rpt] $block $touched
    }

    # antennas of the touched nets
    # a diode would be a new cell, so a fault here fails the stage and is left to the edit, which can join
    # a spare diode to the net
    set violations {}
    foreach name [dict keys $touched] {
        if {[$block findNet $name] eq "NULL"} continue
        set count [check_antennas -net $name]
        if {$count > 0} {
            lappend violations "$name: $count antenna violations"
        }
    }
    report_check "touched nets within the antenna rules" $violations

    stage_time verify $start
    if {$failed > 0} {
        puts "eco route verify: $failed checks failed"
        exit 1
    }
    puts "eco route verify: every check passed"
    exit
}

read_db $input
set block [ord::get_db_block]
file delete $work/neighbours.txt
set touched [read_touched]
set via3 [[[[ord::get_db] getTech] findLayer Via3] getNumber]

# touched nets
# a net with a non-default rule or special wiring is refused. one with shapes on via3 or above keeps its wire,
# since destroying it would change those layers: it is routed as a branch if it only gained pins since the start
# database, and refused if it lost any
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_ROUTE_START)
set start_block [[$start_db getChip] getBlock]

proc pin_names {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set branches [dict create]
set refused 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "touched net $name: not in the database"
        incr refused
        continue
    }
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
        puts "touched net $name: special or with a non-default rule"
        incr refused
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set top [[[lindex $shape 1] getTopLayer] getNumber]
        } else {
            set top [[lindex $shape 0] getNumber]
        }
        if {$top > $via3} {
            set before [$start_block findNet $name]
            if {$before eq "NULL"} {
                puts "touched net $name: has wiring on Via3 or above and is not in the start database"
                incr refused
                break
            }
            set old_pins [pin_names $before]
            set new_pins {}
            foreach pin [pin_names $net] {
                if {[lsearch -exact $old_pins $pin] < 0} {
                    lappend new_pins $pin
                }
            }
            set lost [lmap pin $old_pins {expr {[lsearch -exact [pin_names $net] $pin] < 0 ? $pin : [continue]}}]
            if {[llength $lost] > 0 || [llength $new_pins] == 0} {
                puts "touched net $name: has wiring on Via3 or above and lost pins ([join $lost {, }])"
                incr refused
                break
            }

            # the branch starts at the old cell pin nearest the new pins' centre
            set xs 0
            set ys 0
            foreach iterm [$net getITerms] {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[lsearch -exact $new_pins $pin] >= 0} {
                    lassign [centre_of $iterm] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                }
            }
            set cx [expr {$xs / [llength $new_pins]}]
            set cy [expr {$ys / [llength $new_pins]}]
            set anchor ""
            set best 1e30
            foreach iterm [$net getITerms] {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[lsearch -exact $new_pins $pin] >= 0} continue
                lassign [centre_of $iterm] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set anchor $pin
                }
            }
            if {$anchor eq ""} {
                puts "touched net $name: has wiring on Via3 or above and no old cell pin to branch from"
                incr refused
                break
            }
            dict set branches $name [list $anchor $new_pins]
            puts [format "touched net %s: wired on Via3 or above, keeps its wire and branches from %s to %s (%.1f um)" \
                $name $anchor [join $new_pins {, }] [um $best]]
            break
        }
    }
}
set file [open $work/branches.txt w]
dict for {name anchor} $branches {
    puts $file [list $name {*}$anchor]
}
close $file
if {$refused > 0} {
    puts "touched nets refused: $refused"
    exit 1
}

# rounds
# each round clears the touched nets' wires and guides, writes the DEF and routes it in a session of its own. where
# the router is left with faults against held nets that are wired on Metal1 to Metal3 alone, those neighbours join
# the touched nets and the next round routes them again too, since their masks change anyway; nets wired on Via3
# or above stay held
proc wired_above {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set top [[[lindex $shape 1] getTopLayer] getNumber]
        } else {
            set top [[lindex $shape 0] getNumber]
        }
        if {$top > $::via3} {
            return 1
        }
    }
    return 0
}

set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 4}]
set neighbours {}
for {set round 1} {$round <= $rounds} {incr round} {
    foreach name [dict keys $touched] {
        if {[dict exists $branches $name]} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    puts "round $round: touched nets [dict size $touched], of them neighbours [llength $neighbours]"
    file delete $work/routed.txt $work/drc.rpt
    write_def $work/held.def
    stage_time def_$round $start

    if {[catch {exec env ECO_ROUTE_STEP=held openroad -no_init -threads [ord::thread_count] -exit flow/eco1_route.tcl \
            >@ stdout 2>@ stderr}]} {
        puts "eco route: the routing session failed"
        exit 1
    }
    stage_time held_session_$round $start

    set added {}
    set report [open $work/drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {![string match "*srcs:*" $line]} continue
        foreach source [regexp -all -inline {\S+} $line] {
            if {![string match net:* $source]} continue
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL" || [dict exists $touched $name] || [$net isSpecial] || [wired_above $net]} continue
            if {[lsearch -exact $added $name] < 0} {
                lappend added $name
            }
        }
    }
    close $report
    if {[llength $added] == 0} break
    if {$round == $rounds} {
        puts "round $round: the router's faults name held nets wired on Metal1 to Metal3: [join $added {, }]"
        break
    }
    puts "round $round: neighbours freed for the next round: [join $added {, }]"
    foreach name $added {
        dict set touched $name 1
        lappend neighbours $name
    }
    set file [open $work/neighbours.txt w]
    puts $file [join $neighbours "\n"]
    close $file
}

# splice
set file [open $work/routed.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set tech [[ord::get_db] getTech]
set markers [lindex $lines 0 1]
set encoder [odb::new_dbWireEncoder]
set net ""
set branch_net ""
set pending ""

# a branch net's new wire is encoded on a scratch net and appended to the wire it keeps. a net is given a wire
# only at its first path, since a net left with one pin has none, and an empty wire stops the design rule check
proc end_net {} {
    if {$::net eq ""} return
    set ::pending ""
    if {[$::net getWire] eq "NULL"} {
        if {$::branch_net ne ""} {
            odb::dbNet_destroy $::net
            set ::net $::branch_net
            set ::branch_net ""
        }
        return
    }
    $::encoder end
    if {$::branch_net ne ""} {
        [$::branch_net getWire] append [$::net getWire]
        odb::dbNet_destroy $::net
        set ::net $::branch_net
        set ::branch_net ""
    }
}

foreach line [lrange $lines 1 end] {
    set arguments [lrange $line 1 end]
    switch [lindex $line 0] {
        net {
            end_net
            set net [$block findNet [lindex $arguments 0]]
            if {[dict exists $branches [lindex $arguments 0]]} {
                set branch_net $net
                set net [odb::dbNet_create $block eco1_branch_scratch]
            }
            set pending $net
        }
        path {
            if {$pending ne ""} {
                $encoder begin [odb::dbWire_create $pending]
                set pending ""
            }
            $encoder newPath [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1]
        }
        point {
            $encoder addPoint {*}$arguments
        }
        techvia {
            $encoder addTechVia [$tech findVia [lindex $arguments 0]]
        }
        via {
            set via [$block findVia [lindex $arguments 0]]
            if {$via eq "NULL"} {
                error "via [lindex $arguments 0] of the route is not defined in $input"
            }
            $encoder addVia $via
        }
        rect {
            $encoder addRect {*}$arguments
        }
        iterm {
            $encoder addITerm [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]
        }
        bterm {
            $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
        }
        viadef {
            lassign $arguments name boxes
            set via [$block findVia $name]
            if {$via ne "NULL" && [lsort [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]] ne $boxes} {
                error "via $name of the route differs from the one in $input"
            }
        }
        default {
            error "route of [$net getName]: [lindex $line 0] is not handled"
        }
    }
}
end_net
puts "router markers: $markers"
if {$markers > 0} {
    note_blocked_spares [list $work/drc.rpt] $block $touched
}
write_db $output
stage_time splice $start

# checks against the input
set verified [expr {![catch {exec env ECO_ROUTE_STEP=verify openroad -no_init -threads [ord::thread_count] \
    -exit flow/eco1_route.tcl >@ stdout 2>@ stderr}]}]
if {$markers > 0 || !$verified} {
    puts "eco route: failed, $markers router markers, checks [expr {$verified ? "passed" : "failed"}]"
    exit 1
}
stage_time eco1_route $start
