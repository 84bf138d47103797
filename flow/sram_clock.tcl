source flow/common.tcl
set start [clock seconds]

# sessions
# the buffers and their route, then the antennas that the route made, in a session of their own on the routed
# database as in the eco, since repair_antennas after an incremental global route leaves its diodes unrouted
set step [expr {[info exists ::env(SRAM_CLOCK_STEP)] ? $::env(SRAM_CLOCK_STEP) : "buffers"}]
read_db $build_dir/[dict get {buffers eco antennas sram_clock_routed} $step].odb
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
if {$step eq "antennas"} {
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
        detailed_route -output_drc $build_dir/reports/sram_clock_drc.rpt -droute_end_iter 64 -verbose 1
        puts "router markers after antenna pass $pass: [count_markers $build_dir/reports/sram_clock_drc.rpt]"
        set antennas [check_antennas -report_file $build_dir/reports/sram_clock_antenna.rpt]
        puts "antenna nets after pass $pass: $antennas"
    }
    puts "antenna nets: $antennas"
    stage_time antennas $start

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    write_db $build_dir/sram_clock.odb

    # timing on the new extraction, and the pins again
    extract sram_clock
    report_stage "sram clock"
    foreach iterm [sram_clock_pins] {
        puts [format "sram clock pin %s/%s after: %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [slow_slew $iterm]]
    }
    report_design_area
    stage_time sram_clock $start
    exit
}

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_$corner.spef
}
report_stage "start"

# sram clock pins with slow edges
# the early taps reach two or three srams over a few hundred um of wire, and on eco-15 lane 3's state sram
# took its clock at 0.667 ns against the 0.595 ns limit at the slow corner. a pin slower than 0.5 ns gets a
# buf_8 of its own beside it. its sram is then clocked later, which the sram's early lead allows.
set slow_pins {}
foreach iterm [sram_clock_pins] {
    set slew [slow_slew $iterm]
    puts [format "sram clock pin %s/%s: %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    if {$slew > 0.5} {
        lappend slow_pins $iterm
    }
}

remove_fillers
global_route -start_incremental
set touched {}
set buffers 0
foreach iterm $slow_pins {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell sg13g2_buf_8 \
        -location [list [um $x] [um $y]] -buffer_name sram_clock_$buffers -net_name sram_clock_${buffers}_net
    lappend touched $net [$iterm getNet]
    incr buffers
}
puts "sram clock pins given a buffer: $buffers"
detailed_placement
check_placement

foreach net $touched {
    puts "routed again: [$net getName]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $build_dir/reports/sram_clock_drc.rpt -droute_end_iter 64 -verbose 1
puts "router markers: [count_markers $build_dir/reports/sram_clock_drc.rpt]"
stage_time route $start
write_db $build_dir/sram_clock_routed.odb
exec env SRAM_CLOCK_STEP=antennas openroad -no_init -threads [ord::thread_count] -exit flow/sram_clock.tcl >@ stdout 2>@ stderr
