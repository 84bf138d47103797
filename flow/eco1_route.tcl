source flow/common.tcl
set start [clock seconds]
set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "route"}]
set input $::env(ECO_ROUTE_IN)
set output $::env(ECO_ROUTE_OUT)
set work [file rootname $output]_route
file mkdir $work

proc read_touched {} {
    set touched [dict create]
    set file [open $::env(ECO_ROUTE_NETS)]
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name ne ""} {
            dict set touched $name 1
        }
    }
    close $file
    return $touched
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
    detailed_route -output_drc $work/drc.rpt -droute_end_iter 64 -verbose 1
    stage_time detailed_route $start

    set markers 0
    set report [open $work/drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report

    # wires for the splice
    set file [open $work/routed.txt w]
    puts $file [list markers $markers]
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        puts $file [list net $name]
        if {$wire eq "NULL"} continue
        foreach line [decode_wire $wire] {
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
set touched [read_touched]
set via3 [[[[ord::get_db] getTech] findLayer Via3] getNumber]

# touched nets
# a net with a non-default rule or special wiring is refused, and so is one with shapes on via3 or above,
# because destroying its wire would change those layers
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
            puts "touched net $name: has wiring on Via3 or above"
            incr refused
            break
        }
    }
}
if {$refused > 0} {
    puts "touched nets refused: $refused"
    exit 1
}

# the touched nets' guides are cleared with their wires, since they describe the old route
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
puts "touched nets: [dict size $touched]"
file delete $work/routed.txt
write_def $work/held.def
stage_time def $start

if {[catch {exec env ECO_ROUTE_STEP=held openroad -no_init -threads [ord::thread_count] -exit flow/eco1_route.tcl \
        >@ stdout 2>@ stderr}]} {
    puts "eco route: the routing session failed"
    exit 1
}
stage_time held_session $start

# splice
set file [open $work/routed.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set tech [[ord::get_db] getTech]
set markers [lindex $lines 0 1]
set encoder [odb::new_dbWireEncoder]
set net ""
foreach line [lrange $lines 1 end] {
    set arguments [lrange $line 1 end]
    switch [lindex $line 0] {
        net {
            if {$net ne ""} {
                $encoder end
            }
            set net [$block findNet [lindex $arguments 0]]
            $encoder begin [odb::dbWire_create $net]
        }
        path {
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
if {$net ne ""} {
    $encoder end
}
puts "router markers: $markers"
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
