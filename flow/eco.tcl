source flow/common.tcl
set start [clock seconds]

# sessions: two repair rounds, each on the extraction of the route before it, then the antennas
set antenna_session [info exists ::env(ECO_ANTENNA)]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$antenna_session} {
    read_db $build_dir/eco_routed.odb
} elseif {$round == 1} {
    read_db $build_dir/route.odb
} else {
    read_db $build_dir/eco_round[expr {$round - 1}].odb
}
read_corners
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set block [ord::get_db_block]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.3

proc report_stage {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::worst_slack -min -corner $corner]]
    }
}

proc extract {name} {
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        set factor [dict get {slow 1.12 fast 0.88} $corner]
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $::build_dir/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
}

proc count_markers {report} {
    set markers 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    return $markers
}

# antennas, the second session
# in the repair session the incremental global route ends congested, and repair_antennas there stopped with
# GRT-0232 and left its diodes unrouted. on the routed database in a session of its own it places them, and
# the detailed router joins them to their nets.
if {$antenna_session} {
    set antennas [check_antennas]
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement
        global_connect
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
        puts "router markers after the antenna repair: [count_markers $build_dir/reports/eco_drc.rpt]"
        set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
    }
    puts "antenna nets: $antennas"
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    write_db $build_dir/eco.odb
    stage_time antennas $start

    # parasitics and timing, as in the route stage
    extract eco
    report_stage "eco"
    report_design_area
    stage_time eco $start

    foreach mode {func scan bist} {
        exec env ROUTE_REPORT_MODE=$mode ROUTE_REPORT_STAGE=eco openroad -no_init -threads 4 -exit flow/route.tcl >@ stdout 2>@ stderr
    }
    exit
}


set parasitics [expr {$round == 1 ? "route" : "eco_round[expr {$round - 1}]"}]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${parasitics}_$corner.spef
}
report_stage "routed"

# pins of every net before the repairs
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]

# repairs on extracted parasitics
# the routed wires stay; only nets whose pins change or move are routed again below
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# long wires on failing paths
# global routing detours some nets round the sram strips, and a small gate then drives a few hundred fF.
# repair_timing resizes such drivers but could not buffer them here (RSZ-0075), so each driver of more than
# 80 fF on a failing setup path gets a buf_8 beside it that takes the whole wire. every failing endpoint is read.
set report $build_dir/reports/eco_failing_paths_round$round.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -fields {cap fanout} -corner slow
sta::redirect_file_end
set drivers [dict create]
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> cap inst pin cell]} {
        if {$cap > 0.08 && ![string match sg13g2_buf_8 $cell] && ![string match sg13g2_buf_16 $cell]} {
            dict set drivers $inst/$pin $cap
        }
    }
}
close $file
set wire_buffers 0
dict for {driver cap} $drivers {
    set pin [get_pins $driver]
    set net [get_nets -of_objects $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name eco_wire_${round}_$wire_buffers
    incr wire_buffers
}
puts "failing-path drivers over 80 fF given a buffer: $wire_buffers"

# the margins cover the change in the touched nets' wires when they are routed again
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
puts "eco cells: [expr {[llength [$block getInsts]] - $cells_before}]"
detailed_placement
check_placement

set after [net_pins]
set touched 0
# the clock trunk and h-tree nets are routed again whole too, because the router left parts of their
# double-width wires ripped up around the new routes, and eight of them open
dict for {name terms} $after {
    set net [$block findNet $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $terms && [$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "nets routed again: $touched"
global_route -end_incremental -allow_congestion
global_connect
stage_time repair $start

# detailed route of the touched nets
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "router markers: [count_markers $build_dir/reports/eco_drc.rpt]"
puts "antenna nets after the route: [check_antennas]"
stage_time detailed_route $start

# the second round repairs what the first round's routes changed
if {$round == 1} {
    write_db $build_dir/eco_round1.odb
    extract eco_round1
    report_stage "round 1"
    exec env ECO_ROUND=2 openroad -no_init -threads [ord::thread_count] -exit flow/eco.tcl >@ stdout 2>@ stderr
} else {
    write_db $build_dir/eco_routed.odb
    exec env ECO_ANTENNA=1 openroad -no_init -threads [ord::thread_count] -exit flow/eco.tcl >@ stdout 2>@ stderr
}
