source flow/common.tcl
set start [clock seconds]

read_db $build_dir/spares.odb
read_corners
set ::SIGNOFF_MODE flow
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# reset trees
# the timing-driven placer buffers the reset nets with small cells, and after routing their edges reached 2 ns at
# the far registers and cost recovery. each net with more than 32 reset pins gets a tree of its own instead:
# the placer's buffers come out, the pins are halved until a part holds eight, a buf_4 drives each part from its
# centre, the buffers of each level are grouped the same way under buf_8 cells, and a buf_16 beside the driver
# takes the top level. the tree nets are kept from later repairs, which would buffer them again with small cells.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set placer_buffers [dict create]
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            dict set placer_buffers [[$driver getInst] getName] 1
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
    }
}
# remove_buffers with no names would strip every buffer, the clock and pad buffers too
set removed [dict size $placer_buffers]
if {$removed > 0} {
    remove_buffers {*}[dict keys $placer_buffers]
}

set reset_roots [dict create]
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend reset_roots [[$iterm getNet] getName] $iterm
        }
    }
}
puts "placer buffers taken off the reset nets: $removed"

proc reset_buffer {name master x y input loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set_dont_touch [get_nets $name]
    return [$inst findITerm A]
}

set reset_tree 0
set reset_buffers 0
dict for {name sinks} $reset_roots {
    if {[llength $sinks] <= 32} continue
    set root [$block findNet $name]
    set driver ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_location $iterm]
        }
    }
    set pins $sinks
    set level 0
    while {[llength $pins] > 1} {
        set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set groups [expr {[llength $pins] > 8 ? [halves $pins] : [list $pins]}]
        set next {}
        set index 0
        foreach group $groups {
            if {[llength $groups] == 1} {
                set master sg13g2_buf_16
                set location $driver
            } else {
                set location [centroid $group]
            }
            lappend next [reset_buffer reset_tree_${reset_tree}_${level}_$index $master {*}$location $root $group]
            incr index
            incr reset_buffers
        }
        set pins $next
        incr level
    }
    puts [format "reset tree %d: %s, %d pins, %d levels" $reset_tree $name [llength $sinks] $level]
    incr reset_tree
}
puts "reset tree buffers: $reset_buffers"

# setup repair at both corners
# hold waits for the clock tree, because the sram clock pins are tapped early there
estimate_parasitics -placement
repair_design
repair_timing -setup
stage_time repair $start

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies, now that every cell sits on a rail
global_connect
check_power_grid -net VDD -error_file $build_dir/place_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/place_vss.rpt

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "%s corner: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
        [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_design_area
write_db $build_dir/place.odb
stage_time place $start
