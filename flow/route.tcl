source flow/common.tcl
set start [clock seconds]

# timing of one mode on the routed database, the session that the stage starts for each mode
# the eco stage reports its database the same way
if {[info exists ::env(ROUTE_REPORT_MODE)]} {
    set mode $::env(ROUTE_REPORT_MODE)
    set stage route
    if {[info exists ::env(ROUTE_REPORT_STAGE)]} {
        set stage $::env(ROUTE_REPORT_STAGE)
    }
    read_db $build_dir/$stage.odb
    read_corners
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }

    set report [open $build_dir/reports/${stage}_timing_$mode.rpt w]
    foreach corner {slow fast} {
        set line [format "%s %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $stage $mode $corner \
            [sta::worst_slack -max -corner $corner] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::worst_slack -min -corner $corner] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
        puts $line
        puts $report $line
    }
    close $report

    sta::redirect_file_begin $build_dir/reports/${stage}_timing_${mode}_paths.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    exit
}

read_db $build_dir/cts.odb
read_corners
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

proc report_stage {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::worst_slack -min -corner $corner]]
    }
}

# port pins
# place_bondpad and place_io_terminals each give a port a pin, and the detailed router refuses a port
# with two (DRT-0302), so only the largest pin of each port is kept, the one over its bond pad.
# supply ports keep every pin, because sign-off feeds a rail only at its pins over pads.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        lappend pins [list [expr {[$box getDX] * [$box getDY]}] $pin]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 0 $pins] 1 end] {
        odb::dbBPin_destroy [lindex $entry 1]
    }
}

route_layers

# global route
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/route_congestion.rpt
stage_time global_route $start

estimate_parasitics -global_routing
report_stage "global route"

# repair on global route parasitics
# the worst setup paths are long wires on small drivers, which placement parasitics did not show.
# buf_1 is barred from the electrical repairs here and after the last global route, because on routed
# wires a buf_1 chain left reset and data nets at edges of 2 to 5 ns
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set_dont_use sg13g2_buf_1
repair_design
unset_dont_use sg13g2_buf_1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_stage "repair design"
stage_time repair_design $start

repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect

# a fresh global route after the repairs
# an incremental route that ends congested marks its guides, and the detailed router then stops at them (DRT-0352)
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "fresh global route"

# repair on the route that the detailed router follows
# the fresh route lays some nets longer than the one that the repairs above read, and in release 1.0 the
# routed database then missed setup by 5 ns behind small gates that drove 0.4 pF. the repairs run once more
# on this route, and only the nets that they change are routed again.
global_route -start_incremental
set_dont_use sg13g2_buf_1
repair_design
unset_dont_use sg13g2_buf_1
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/route_congestion_final.rpt
global_connect
estimate_parasitics -global_routing
puts "repair cells: [expr {[llength [$block getInsts]] - $cells_before}]"
report_stage "repair timing"
stage_time repair_timing $start

# antennas
# the kit's antenna diode is placed beside each gate that breaks the ratio, and the touched nets are routed again
repair_antennas_kept sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
global_connect
stage_time antenna_repair $start

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
stage_time detailed_route $start

# further rounds only for the antennas that the router's detours made
set antennas [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
for {set round 2} {$round <= 3 && $antennas > 0} {incr round} {
    puts "antenna nets after detailed route: $antennas, repair round $round"
    repair_antennas_kept sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
    stage_time antenna_round_$round $start
}

# filler cells
# only plain fill, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# results
set markers 0
set report [open $build_dir/reports/route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "router markers: $markers"
puts "antenna nets: $antennas"

write_db $build_dir/route.odb

# parasitics, one file a corner
# the database is written first, because extraction drops the router's patches.
# the kit's extraction rules are nominal, so slow and fast scale capacitance by 12% either way, as the views do
foreach corner {slow fast} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set factor [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $build_dir/route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_$corner.spef
}
report_stage "detailed route, flow"
report_design_area
stage_time route $start

# timing per mode
# one session a mode, because the modes create different clocks
foreach mode {func scan capture bist} {
    exec env ROUTE_REPORT_MODE=$mode openroad -no_init -threads 4 -exit flow/route.tcl >@ stdout 2>@ stderr
}
