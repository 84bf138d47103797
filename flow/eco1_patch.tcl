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
    print("reconnect {%s} {%s} {%s}" % (entry["register_instance"], entry["old_net"], entry["net"]))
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
puts "spare gates"
foreach record [split $records "\n"] {
    if {[lindex $record 0] ne "cell"} continue
    lassign $record kind name master pins output_pin output serves
    set spare [take $master {*}[centre [register $serves]]]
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

# changed registers
puts "registers with a new next state"
foreach record [split $records "\n"] {
    if {[lindex $record 0] ne "reconnect"} continue
    lassign $record kind instance old_net net
    set data [[register $instance] findITerm D]
    if {[[$data getNet] getName] ne $old_net} {
        error "$instance/D is on [[$data getNet] getName], the patch expects $old_net"
    }
    $data disconnect
    $data connect [patch_net $net]
    lappend touched $old_net $net
    puts "  $instance/D: $old_net -> $net"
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
