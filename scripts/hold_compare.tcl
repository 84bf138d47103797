source flow/common.tcl

set stage $::env(HOLD_STAGE)
set flow_dir $::env(HOLD_FLOW)
set out_dir $::env(HOLD_OUT)
set label $stage
if {[info exists ::env(HOLD_LABEL)]} {
    set label $::env(HOLD_LABEL)
}
read_db $flow_dir/$stage.odb
read_corners
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# parasitics as the stage saw them
switch $::env(HOLD_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    spef {
        foreach corner {slow fast} {
            read_spef -corner $corner $flow_dir/${stage}_$corner.spef
        }
    }
    global_route {
        # one pin a port and the route stage's layer adjustments, as in its session, so the guides match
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
        set_global_routing_layer_adjustment Metal1 0.9
        set_global_routing_layer_adjustment Metal2 0.5
        set_global_routing_layer_adjustment Metal3 0.35
        set_global_routing_layer_adjustment Metal4-Metal5 0.15
        set_global_routing_layer_adjustment TopMetal1 0.3
        pin_access
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        error "unknown parasitics $::env(HOLD_PARASITICS)"
    }
}
foreach corner {slow fast} {
    puts [format "%s %s: hold wns %.3f ns, setup wns %.3f ns" $stage $corner \
        [sta::worst_slack -min -corner $corner] [sta::worst_slack -max -corner $corner]]
}

# endpoints: the worst 50 of this session, or those of another session
set endpoints {}
if {[info exists ::env(HOLD_ENDPOINTS)]} {
    set file [open $::env(HOLD_ENDPOINTS)]
    foreach line [split [string trim [read $file]] "\n"] {
        lappend endpoints $line
    }
    close $file
} else {
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
                              -corner $corner -sort_by_slack] {
            set rise_fall [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
            lappend endpoints [list $corner [get_full_name [get_property $path_end endpoint]] $rise_fall]
        }
    }
    set file [open $out_dir/endpoints_$label.txt w]
    puts $file [join $endpoints "\n"]
    close $file
}

# one json path a line
set file [open $out_dir/paths_$label.jsonl w]
foreach endpoint $endpoints {
    lassign $endpoint corner pin rise_fall
    sta::redirect_string_begin
    report_checks -path_delay min -${rise_fall}_to [get_pins $pin] -corner $corner -format json
    set text [sta::redirect_string_end]
    puts $file [string map {"\n" " "} "{\"corner\": \"$corner\", \"pin\": \"$pin\", \"report\": $text}"]
}
close $file

# clock pin arrivals: latest over the corners and earliest over the corners
set file [open $out_dir/clock_pins_$label.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts $file [list [get_full_name $pin] [$master getName] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
close $file
