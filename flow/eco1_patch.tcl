source flow/common.tcl
set start [clock seconds]

set eco_dir build/eco1
set start_db $build_dir/6_final.odb
if {[info exists ::env(ECO_START)]} {
    set start_db $::env(ECO_START)
}
set patch_file $eco_dir/patch.json
if {[info exists ::env(ECO_PATCH)]} {
    set patch_file $::env(ECO_PATCH)
}
read_db $start_db
set block [ord::get_db_block]

# patch
# the mapper's json is flattened to one tcl list a record
set records [exec python3 -c {
import json, sys
patch = json.load(open(sys.argv[1]))
for cell in patch["cells"]:
    pins = " ".join("%s %s" % pair for pair in cell["inputs"].items())
    print("cell {%s} %s {%s} %s {%s} {%s}" % (cell["name"], cell["type"], pins, cell["output_pin"], cell["output"],
                                           cell["serves"][0]))
for flop in patch["flops"]:
    print("flop {%s} {%s} {%s} {%s} {%s} {%s}" % (flop["instance"], flop["d"], flop["q"], flop["reset"],
                                               flop["reset_root"], flop["reference"]))
for entry in patch["reconnect"]:
    print("reconnect {%s} {%s} {%s} {%s}" % (entry["register_instance"], entry.get("pin", "D"), entry["old_net"],
                                             entry["net"]))
} $patch_file]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "patch net $name is not in the database"
    }
    return $net
}

# registers by instance name and by the rtl name before yosys's suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set registers $name $inst
    dict set registers [lindex [split $name \$] 0] $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name"
    }
    return [dict get $::registers $name]
}

# the net at the top of a reset tree
proc reset_root {net} {
    while {[string match reset_tree_* [$net getName]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [string map {\\ {}} [$net getName]]
}

# a net wired on Metal4 or above, which a metal-only change can't reroute
proc upper_wired {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] >= 4} {
            return 1
        }
    }
    return 0
}

# free spares by master
# a spare is free while it is still kept, and while the tie nets that it would leave are wired below Metal4
set free [dict create]
set blocked {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie*_net_* [$net getName]]} {
            lappend ties $net
        }
    }
    if {[string match sg13g2_sdf* $master]} {
        set kind flop
        set usable [expr {[llength $ties] > 0}]

        # the patch gates join the flop's scan link net
        lappend ties [[$inst findITerm Q] getNet]
    } else {
        set kind $master
        set usable [$inst isDoNotTouch]
    }
    if {!$usable} continue
    if {[llength [lsearch -all -inline -not [lmap net $ties {upper_wired $net}] 0]] > 0} {
        lappend blocked [$inst getName]
        continue
    }
    dict lappend free $kind $inst
}
puts "spares held by tie nets wired on Metal4 or above: [llength $blocked]"

# spares at the faults of an earlier route attempt
set faulted {}
if {[info exists ::env(ECO_BLOCKED_SPARES)] && [file exists $::env(ECO_BLOCKED_SPARES)]} {
    set file [open $::env(ECO_BLOCKED_SPARES)]
    set faulted [lsort -unique [lsearch -all -inline -not [split [read $file] "\n"] {}]]
    close $file
    foreach kind [dict keys $free] {
        dict set free $kind [lmap inst [dict get $free $kind] {
            expr {[lsearch -exact $faulted [$inst getName]] < 0 ? $inst : [continue]}}]
    }
}
puts "spares passed over at the faults of earlier route attempts: [llength $faulted] ([join $faulted {, }])"

# pin access
# the spare gates' outputs were unconnected while release 1.2 was routed, so other nets' Metal2 may run over them.
# a net wired on Via3 or above keeps its wire in the metal-only route, so a spare is passed over when an open pin
# has no place for a Via1 whose Metal2 landing keeps the spacing to such a net's Metal2 or vias
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set metal1 [$tech findLayer Metal1]
set tile [dbu 5]
set keepout [dbu [expr {0.095 + 0.05 + 0.21}]]
set pin_boxes [dict create]
foreach kind [dict keys $free] {
    foreach inst [dict get $free $kind] {
        foreach iterm [$inst getITerms] {
            # a connected pin has its own via already, at a place that the other nets leave free
            if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || [$iterm getNet] ne "NULL"} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                if {$layer ne $metal1} continue
                set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
                dict lappend pin_boxes $key [list $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
}

# metal2 shapes of nets wired on via3 or above, near a spare pin
proc metal2_boxes {net} {
    set boxes {}
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $::metal2} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $::metal2} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $boxes
}

set covers [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || ![upper_wired $net]} continue
    foreach box [metal2_boxes $net] {
        lassign $box x1 y1 x2 y2
        for {set tx [expr {($x1 - $keepout) / $tile - 1}]} {$tx <= ($x2 + $keepout) / $tile} {incr tx} {
            for {set ty [expr {($y1 - $keepout) / $tile - 1}]} {$ty <= ($y2 + $keepout) / $tile} {incr ty} {
                if {[dict exists $pin_boxes [list $tx $ty]]} {
                    dict lappend covers [list $tx $ty] $box
                }
            }
        }
    }
}

# a pin is reachable when some point on it, on a 0.05 um grid inside its shape, keeps the keep-out from every
# such box
proc reachable {pin tiles} {
    lassign $pin x1 y1 x2 y2
    set boxes {}
    foreach key $tiles {
        if {[dict exists $::covers $key]} {
            lappend boxes {*}[dict get $::covers $key]
        }
    }
    set step [dbu 0.05]
    for {set x $x1} {$x <= $x2} {incr x $step} {
        for {set y $y1} {$y <= $y2} {incr y $step} {
            set free 1
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x > $bx1 - $::keepout && $x < $bx2 + $::keepout && $y > $by1 - $::keepout && $y < $by2 + $::keepout} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return 1
            }
        }
    }
    return 0
}

set covered {}
dict for {key entries} $pin_boxes {
    foreach entry $entries {
        lassign $entry inst pin
        lassign $pin x1 y1 x2 y2
        set tiles {}
        for {set tx [expr {$x1 / $tile - 1}]} {$tx <= $x2 / $tile + 1} {incr tx} {
            for {set ty [expr {$y1 / $tile - 1}]} {$ty <= $y2 / $tile + 1} {incr ty} {
                lappend tiles [list $tx $ty]
            }
        }
        if {![reachable $pin $tiles] && [lsearch -exact $covered $inst] < 0} {
            lappend covered $inst
        }
    }
}
foreach kind [dict keys $free] {
    dict set free $kind [lmap inst [dict get $free $kind] {expr {[lsearch -exact $covered $inst] < 0 ? $inst : [continue]}}]
}
puts "spares passed over, with a pin that nets wired on Via3 or above cover on Metal2: [llength $covered]"
puts "  [join [lsort [lmap inst $covered {$inst getName}]] { }]"

proc take {kind x y} {
    set best ""
    set best_distance 1e30
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind near ($x $y)"
    }
    set remaining {}
    foreach inst [dict get $::free $kind] {
        if {$inst ne $best} {
            lappend remaining $inst
        }
    }
    dict set ::free $kind $remaining
    puts [format "  %-28s %-22s %6.1f um from (%.0f %.0f)" [$best getName] $kind $best_distance $x $y]
    return $best
}

# a pin leaves its tie net, whose other loads keep the mark
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        lappend ::touched [$net getName]
    }
}

# the database keeps the netlist's escaped brackets in names
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc patch_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        lappend ::touched $name
    }
    return $net
}

set touched {}
set used {}

# flops
# each spare flop takes the name of the register it becomes, so that equivalence matches it, and its output
# net takes the register's net name, which the patch gates read. the scan link on that net stays.
puts "spare flops"
foreach record [split $records "\n"] {
    if {[lindex $record 0] ne "flop"} continue
    lassign $record kind instance data output reset reset_root reference
    set spare [take flop {*}[centre [register $reference]]]
    lappend used [list [$spare getName] $instance]
    set q_net [[$spare findITerm Q] getNet]
    $q_net rename [escaped $output]
    $spare rename [escaped $instance]
    dict set registers $instance $spare
    dict set registers [lindex [split $instance \$] 0] $spare
    untie [$spare findITerm D]
    [$spare findITerm D] connect [patch_net $data]
    lappend touched $output

    # reset from the nearest leaf of the same tree with room for one more load
    set best ""
    set best_distance 1e30
    lassign [centre $spare] x y
    foreach net [$block getNets] {
        if {![string match reset_tree_* [$net getName]]} continue
        if {![regexp {^reset_tree_\d+_0_\d+$} [$net getName]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads >= 8 || [reset_root $net] ne $reset_root || [upper_wired $net]} continue
        set box [$net getTermBBox]
        set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + \
                            abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no reset leaf of $reset_root with room near [$spare getName]"
    }
    untie [$spare findITerm RESET_B]
    $best setDoNotTouch 0
    [$spare findITerm RESET_B] connect $best
    $best setDoNotTouch 1
    lappend touched [$best getName]
    puts [format "  %s: reset leaf %s, %.1f um" $instance [$best getName] $best_distance]
}

# gates
# each gate takes the free spare nearest the mean place of the cells that drive its inputs, base cells or the
# spares of gates taken before it, so that the long wires of the patch are its own nets into the registers and
# not loads on the base's drivers, whose delay every other path through them would share. a gate with no driven
# input goes beside the register it serves
proc driver_centre {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    return {}
}

# the gates are placed first on paper: each takes the free spare nearest the mean place of the cells that drive
# its inputs, then, in three more passes, each gives its spare back and takes the one nearest the mean place of
# every pin that it connects to: the drivers of its inputs and the loads of its output, base cells, registers and
# the other gates where they stand. the spares are rewired once the places settle.
set gates {}
foreach record [split $records "\n"] {
    if {[lindex $record 0] ne "cell"} continue
    lappend gates [lrange $record 1 end]
}

# places of the base pins on each patch net: its driver and loads in the database, the registers whose pins the
# patch moves onto it, and the new flops whose D it is
set fixed [dict create]
proc fixed_places {name} {
    if {[dict exists $::fixed $name]} {
        return [dict get $::fixed $name]
    }
    set places {}
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [escaped $name]]
    }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![regexp {^spare_\d+_} [[$iterm getInst] getName]] || [[[$iterm getInst] getMaster] isSequential]} {
                lappend places [centre [$iterm getInst]]
            }
        }
    }
    foreach record [split $::records "\n"] {
        if {[lindex $record 0] eq "reconnect" && [lindex $record 4] eq $name} {
            set inst [[ord::get_db_block] findInst [escaped [lindex $record 1]]]
            if {$inst eq "NULL"} {
                set inst [register [lindex $record 1]]
            }
            lappend places [centre $inst]
        }
    }
    dict set ::fixed $name $places
    return $places
}

proc mean {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the old D nets of the changed registers arrive last, and the new D nets end at the registers, so the pins on
# them count four times: the gates on a register's late path then sit near it, and take their spares first
set late {}
foreach record [split $records "\n"] {
    if {[lindex $record 0] eq "reconnect"} {
        lappend late [lindex $record 3] [lindex $record 4]
    } elseif {[lindex $record 0] eq "flop"} {
        lappend late [lindex $record 2]
    }
}

proc weight {net_name} {
    return [expr {[lsearch -exact $::late $net_name] >= 0 ? 4 : 1}]
}

set assigned [dict create]
proc gate_target {gate with_loads} {
    lassign $gate name master pins output_pin output serves
    set places {}
    foreach {pin net_name} $pins {
        set driver [driver_centre $net_name]
        if {[llength $driver] == 2} {
            lappend places {*}[lrepeat [weight $net_name] $driver]
        }
        foreach other $::gates {
            if {[lindex $other 0] ne $name && [lindex $other 4] eq $net_name && [dict exists $::assigned [lindex $other 0]]} {
                lappend places [centre [dict get $::assigned [lindex $other 0]]]
            }
        }
    }
    if {$with_loads} {
        foreach place [fixed_places $output] {
            lappend places {*}[lrepeat [weight $output] $place]
        }
        foreach other $::gates {
            if {[lindex $other 0] eq $name || ![dict exists $::assigned [lindex $other 0]]} continue
            foreach {pin net_name} [lindex $other 2] {
                if {$net_name eq $output} {
                    lappend places [centre [dict get $::assigned [lindex $other 0]]]
                }
            }
        }
    }
    if {[llength $places] == 0} {
        return [centre [register $serves]]
    }
    return [mean $places]
}

puts "spare gates, first places"
foreach gate $gates {
    dict set assigned [lindex $gate 0] [take [lindex $gate 1] {*}[gate_target $gate 0]]
}
set first {}
set rest {}
foreach gate $gates {
    set nets [concat [lmap {pin net_name} [lindex $gate 2] {set net_name}] [list [lindex $gate 4]]]
    if {[llength [lmap net_name $nets {expr {[weight $net_name] > 1 ? 1 : [continue]}}]] > 0} {
        lappend first $gate
    } else {
        lappend rest $gate
    }
}
for {set pass 1} {$pass <= 3} {incr pass} {
    puts "spare gates, pass $pass"
    foreach gate [concat $first $rest] {
        lassign $gate name master
        dict lappend free $master [dict get $assigned $name]
        dict unset assigned $name
        dict set assigned $name [take $master {*}[gate_target $gate 1]]
    }
}

foreach gate $gates {
    lassign $gate name master pins output_pin output serves
    set spare [dict get $assigned $name]
    lappend used [list [$spare getName] $name]
    $spare setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        untie $iterm
        $iterm connect [patch_net $net_name]
        lappend touched $net_name
    }
    [$spare findITerm $output_pin] connect [patch_net $output]
    lappend touched $output
}

# buffers at weak base drivers
# a base net that the patch reads far from its driver, driven by a cell of the smallest drive, gets the free spare
# buf_4 nearest that driver in front of the patch's loads, if one lies near it. the base driver then sees a short
# wire and one buffer input, and the buffer drives the patch's long wires; the base's other loads stay as they are.
# a buffer counts as near when it is within the reach and within a third of the way to the farthest patch load
set buffer_reach [expr {[info exists ::env(ECO_BUFFER_REACH)] ? $::env(ECO_BUFFER_REACH) : 150.0}]
set far_load [expr {[info exists ::env(ECO_FAR_LOAD)] ? $::env(ECO_FAR_LOAD) : 100.0}]
puts "buffers in front of the patch's loads on weak base drivers"
set patch_spares [lmap pair $used {lindex $pair 0}]
set base_inputs {}
foreach record [split $records "\n"] {
    if {[lindex $record 0] ne "cell"} continue
    foreach {pin net_name} [lindex $record 3] {
        if {![string match eco1_* $net_name] && [lsearch -exact $base_inputs $net_name] < 0} {
            lappend base_inputs $net_name
        }
    }
}
foreach net_name $base_inputs {
    set net [$block findNet [escaped $net_name]]
    if {$net eq "NULL"} {
        set net [$block findNet $net_name]
    }
    if {$net eq "NULL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[lsearch -exact $patch_spares [[$iterm getInst] getName]] >= 0} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [string match spare_* [$driver getName]]} continue
    if {![regexp {_1$} [[$driver getMaster] getName]] || [[$driver getMaster] isSequential]} continue
    lassign [centre $driver] dx dy
    set farthest 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] lx ly
        set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
    }
    if {$farthest < $far_load || [llength [dict get $free sg13g2_buf_4]] == 0} continue
    set nearest ""
    set nearest_distance 1e30
    foreach inst [dict get $free sg13g2_buf_4] {
        lassign [centre $inst] bx by
        set distance [expr {abs($bx - $dx) + abs($by - $dy)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest_distance > $buffer_reach || $nearest_distance > $farthest / 3} {
        puts [format "  %s: driver %s, loads up to %.1f um away, nearest free buf_4 %.1f um from it, none taken" \
            $net_name [[$driver getMaster] getName] $farthest $nearest_distance]
        continue
    }
    set buffer [take sg13g2_buf_4 $dx $dy]
    lappend used [list [$buffer getName] "buffer of $net_name"]
    $buffer setDoNotTouch 0
    set buffered [patch_net "eco1_[string map {[ _ ] _ . _ \\ {}} $net_name]_buffered"]
    untie [$buffer findITerm A]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    lappend touched [$net getName] [$buffered getName]
    puts [format "  %s: driver %s, %d patch loads up to %.1f um away, now behind %s" $net_name \
        [[$driver getMaster] getName] [llength $loads] $farthest [$buffer getName]]
}

# changed registers
# the patch moves a register's D pin, or an input of the gate that drives an old D net alone, which then keeps
# its wiring
puts "pins moved for registers with a new next state"
foreach record [split $records "\n"] {
    if {[lindex $record 0] ne "reconnect"} continue
    lassign $record kind instance pin old_net net
    set inst [$block findInst [escaped $instance]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $instance]
    }
    if {$inst eq "NULL"} {
        set inst [register $instance]
    }
    set data [$inst findITerm $pin]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        error "$instance has no connected pin $pin"
    }
    if {[[$data getNet] getName] ne [[patch_net $old_net] getName]} {
        error "$instance/$pin is on [[$data getNet] getName], the patch expects $old_net"
    }
    $data disconnect
    $data connect [patch_net $net]
    lappend touched $old_net $net
    puts "  $instance/$pin: $old_net -> $net"
}

# touched nets by their database names
set touched [lsort -unique [lmap name $touched {[patch_net $name] getName}]]
set file [open $eco_dir/touched_nets.txt w]
puts $file [join $touched "\n"]
close $file
set file [open $eco_dir/spares_used.txt w]
foreach pair $used {
    puts $file [join $pair " "]
}
close $file
puts "spares used: [llength $used], nets touched: [llength $touched]"

write_db $eco_dir/patched.odb
stage_time eco1_patch $start
