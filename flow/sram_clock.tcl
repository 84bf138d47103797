source flow/common.tcl
set start [clock seconds]

# sessions
# the buffers and their route, then the antennas that the route made, in a session of their own on the routed
# database as in the eco, since repair_antennas after an incremental global route leaves its diodes unrouted.
# a hold repair on that session's extraction, when needed, is followed by one more antenna session, and the
# fillers and the last extraction take a session of their own.
# extract_parasitics rewrites the wires it reads: written out after it, release-15's first database had 8,884
# Metal2 min-area faults (record-5), and a detailed route started after it stopped with DRT-1010 (sram-7). so
# no session writes or routes after an extraction, and the next one reads the database written before it.
set step [expr {[info exists ::env(SRAM_CLOCK_STEP)] ? $::env(SRAM_CLOCK_STEP) : "buffers"}]
set inputs {buffers eco antennas sram_clock_routed hold sram_clock_antennas hold_antennas sram_clock_holds
    final sram_clock_antennas}
read_db $build_dir/[dict get $inputs $step].odb
read_corners
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set block [ord::get_db_block]
route_layers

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

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match {*_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc slow_slew {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [get_pins $name] slew_max_rise]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sink_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc core_clock_pin {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    return [expr {$pin ne "" && [lsearch [get_property $pin clocks] [get_clocks core_clk]] >= 0}]
}

# the latest core_clk register clock pin, as the clock check finds it
proc latest_register_arrival {} {
    set latest {0.0 none}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || ![core_clock_pin $iterm]} continue
        set pin [get_pins [pin_name $iterm]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    return $latest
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

# antennas, as in the eco
proc antenna_passes {} {
    set block [ord::get_db_block]
    set antennas [check_antennas]
    for {set pass 1} {$pass <= 3 && $antennas > 0} {incr pass} {
        repair_antennas_kept sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement
        global_connect
        global_route -start_incremental
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $::build_dir/reports/sram_clock_drc.rpt -droute_end_iter 64 -verbose 1
        puts "router markers after antenna pass $pass: [count_markers $::build_dir/reports/sram_clock_drc.rpt]"
        set antennas [check_antennas -report_file $::build_dir/reports/sram_clock_antenna.rpt]
        puts "antenna nets after pass $pass: $antennas"
    }
    puts "antenna nets: $antennas"
}

set hold_round [expr {[info exists ::env(SRAM_CLOCK_HOLD_ROUND)] ? $::env(SRAM_CLOCK_HOLD_ROUND) : 0}]

proc next_session {step round} {
    exec env SRAM_CLOCK_STEP=$step SRAM_CLOCK_HOLD_ROUND=$round openroad -no_init -threads [ord::thread_count] -exit \
        flow/sram_clock.tcl >@ stdout 2>@ stderr
    exit
}

# hold on the extraction of the route
# the chains' routed wires are longer than the estimate that the first hold repair reads, and in release-14
# lane 3's state sram then missed hold by 0.09 ns at the fast corner. the holds are repaired once more on
# the extraction, the nets that this changes are routed again, and their antennas get a session of their own.
# that route moves the trunk nets and the repaired nets once more, and on release-14's eco database it left
# lane 2's state sram data at -0.002 ns (sram-6), so the check and repair are made up to three times.
if {$step in {antennas hold_antennas}} {
    antenna_passes
    stage_time antennas $start
    write_db $build_dir/sram_clock_antennas.odb
    if {$hold_round < 3} {
        extract sram_clock_routed
        report_stage "sram clock routed"
        set worst_hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
        if {$worst_hold < 0.0} {
            next_session hold $hold_round
        }
    }
    next_session final $hold_round
}

if {$step eq "hold"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/sram_clock_routed_$corner.spef
    }
    global_route -start_incremental
    set before [net_pins]
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    check_placement
    set touched 0
    dict for {name terms} [net_pins] {
        set net [$block findNet $name]
        if {[dict exists $before $name] && [dict get $before $name] eq $terms && [$net getNonDefaultRule] eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "nets routed again for hold, round [expr {$hold_round + 1}]: $touched"
    global_route -end_incremental -allow_congestion
    global_connect
    detailed_route -output_drc $build_dir/reports/sram_clock_drc.rpt -droute_end_iter 64 -verbose 1
    puts "router markers after the hold route: [count_markers $build_dir/reports/sram_clock_drc.rpt]"
    stage_time hold $start
    write_db $build_dir/sram_clock_holds.odb
    next_session hold_antennas [expr {$hold_round + 1}]
}

if {$step eq "final"} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    write_db $build_dir/sram_clock.odb

    # timing on the new extraction, and the pins again
    extract sram_clock
    report_stage "sram clock"
    set_case_analysis 0 [get_ports {test_mode[1]}]
    set latest [latest_register_arrival]
    puts [format "latest core_clk register after, func: %.3f ns at %s" {*}$latest]
    foreach iterm [sram_clock_pins] {
        puts [format "sram clock pin %s after: slew %.3f ns, arrival %.3f ns, %.3f ns ahead of the latest register" \
            [pin_name $iterm] [slow_slew $iterm] [sink_arrival $iterm] [expr {[lindex $latest 0] - [sink_arrival $iterm]}]]
    }
    unset_case_analysis [get_ports {test_mode[1]}]
    report_design_area
    stage_time sram_clock $start
    foreach mode {func scan capture bist} {
        exec env ROUTE_REPORT_MODE=$mode ROUTE_REPORT_STAGE=sram_clock openroad -no_init -threads 4 -exit flow/route.tcl \
            >@ stdout 2>@ stderr
    }
    exit
}

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_$corner.spef
}
report_stage "start"

# sram clock pins with slow edges or early taps
# the early taps reach two or three srams over a few hundred um of wire, and on eco-15 lane 3's state sram
# took its clock at 0.667 ns against the 0.595 ns limit at the slow corner. the tree stage holds the sram clock
# pins within 0.55 ns of the latest register on placement estimates, and extracted after the eco they were up
# to 0.832 ns ahead of it on eco-15, against the skew limit of 0.6 ns. a pin slower than 0.5 ns, or a func
# clock pin more than 0.4 ns ahead of the latest core_clk register, gets sg13g2_buf_8 beside it, one behind the
# other, until its arrival with the chain's delay is within 0.4 ns. the registers alone spread 0.566 ns on
# release-14's final database, so pins 0.4 ns ahead of the latest one lie inside that spread, with a margin for
# the route of the new nets. the pins and registers are timed in func mode, with test_mode[1] held at 0: with it
# free, as in the rest of this session, the latest register was a bist collar's through the bist clock mux, at
# 3.471 ns on release-14 against 3.108 ns for func's latest on the final database, and the chains aimed at it
# were longer than the skew limit needs, and so was the hold repair of the sram inputs behind them. the bist
# clock pins are left alone. the sram's inputs then hold less, and the hold repair below gives them delay cells.
set sram_lead 0.4
set_case_analysis 0 [get_ports {test_mode[1]}]
set latest [latest_register_arrival]
set target [expr {[lindex $latest 0] - $sram_lead}]
puts [format "latest core_clk register %.3f ns at %s, sram clock target %.3f ns" {*}$latest $target]
set early_pins {}
foreach iterm [sram_clock_pins] {
    set slew [slow_slew $iterm]
    set arrival [sink_arrival $iterm]
    set core [core_clock_pin $iterm]
    puts [format "sram clock pin %s: slew %.3f ns, arrival %.3f ns%s" [pin_name $iterm] $slew $arrival \
        [expr {$core ? "" : ", not core_clk"}]]
    if {$slew > 0.5 || ($core && ![string match *BIST* [pin_name $iterm]] && $arrival < $target)} {
        lappend early_pins [list $iterm $arrival]
    }
}

remove_fillers
global_route -start_incremental
set before [net_pins]
set buffers 0
foreach entry $early_pins {
    lassign $entry iterm arrival
    lassign [pin_location $iterm] x y
    set chain {}
    while {[llength $chain] < 6} {
        set name sram_clock_$buffers
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list [pin_name $iterm]] -buffer_cell sg13g2_buf_8 \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        incr buffers
        lappend chain [driver_inst [$iterm getNet]]
        set delay [expr {[sink_arrival $iterm] - [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]}]
        if {$arrival + $delay >= $target} break
    }
    puts [format "sram clock pin %s: %d buffers, %.3f ns of chain, arrival about %.3f ns" [pin_name $iterm] \
        [llength $chain] $delay [expr {$arrival + $delay}]]
}
puts "sram clock buffers: $buffers"
unset_case_analysis [get_ports {test_mode[1]}]

# hold
# the later sram clocks leave the sram inputs less hold, which the eco's last round repaired with the same margin
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
report_stage "sram clock before the route"

# the trunk nets are routed again whole, as in the eco, since the router leaves parts of their double-width
# wires ripped up around new routes
set touched 0
dict for {name terms} [net_pins] {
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

detailed_route -output_drc $build_dir/reports/sram_clock_drc.rpt -droute_end_iter 64 -verbose 1
puts "router markers: [count_markers $build_dir/reports/sram_clock_drc.rpt]"
stage_time route $start
write_db $build_dir/sram_clock_routed.odb
next_session antennas 0
