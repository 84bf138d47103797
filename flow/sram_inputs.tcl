source flow/common.tcl
set start [clock seconds]

# sessions
# the buffers and their route, then the antennas of that route in a session of its own, as in the eco
set step [expr {[info exists ::env(SRAM_INPUTS_STEP)] ? $::env(SRAM_INPUTS_STEP) : "buffers"}]
read_db $build_dir/[dict get {buffers sram_clock antennas sram_inputs_routed} $step].odb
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

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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

# sram input pins with slow edges
# the srams' inputs are characterized to 0.595 ns at the slow corner. on release-14's sram clock database a bist
# address net from one sg13g2_buf_4 to both metric banks reached 0.616 ns at metric bank 0, where the eco's
# extraction had given it 0.457 ns. an input pin slower than 0.5 ns gets sg13g2_buf_4 beside it.
proc slow_sram_inputs {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match {*_CLK} [[$iterm getMTerm] getName]]} continue
            set pin [get_pins -quiet [pin_name $iterm]]
            if {$pin eq ""} continue
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {$rise eq "" || $fall eq ""} continue
            if {max($rise, $fall) > 0.5} {
                puts [format "sram input pin %s: slew %.3f ns" [pin_name $iterm] [expr {max($rise, $fall)}]]
                lappend found $iterm
            }
        }
    }
    return $found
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
        detailed_route -output_drc $build_dir/reports/sram_inputs_drc.rpt -droute_end_iter 64 -verbose 1
        puts "router markers after antenna pass $pass: [count_markers $build_dir/reports/sram_inputs_drc.rpt]"
        set antennas [check_antennas -report_file $build_dir/reports/sram_inputs_antenna.rpt]
        puts "antenna nets after pass $pass: $antennas"
    }
    puts "antenna nets: $antennas"

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    write_db $build_dir/sram_inputs.odb

    extract sram_inputs
    report_stage "sram inputs"
    puts "sram input pins slower than 0.5 ns after: [llength [slow_sram_inputs]]"
    report_design_area
    stage_time sram_inputs $start
    foreach mode {func scan capture bist} {
        exec env ROUTE_REPORT_MODE=$mode ROUTE_REPORT_STAGE=sram_inputs openroad -no_init -threads 4 -exit flow/route.tcl \
            >@ stdout 2>@ stderr
    }
    exit
}

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/sram_clock_$corner.spef
}
report_stage "start"
set slow_inputs [slow_sram_inputs]

# buffers
# only the nets that the buffers change are routed again, so that the holds that the sram clock stage repaired on
# its own extraction stay as they were. routing the trunk nets again as well moved lane 3's state sram clock
# 0.07 ns later and missed hold on its A_WEN by 0.047 ns at the fast corner in release-14 (inputs-1).
remove_fillers
global_route -start_incremental
set before [net_pins]
set index 0
foreach iterm $slow_inputs {
    lassign [pin_location $iterm] x y
    set name sram_input_$index
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list [pin_name $iterm]] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr index
}
puts "sram input buffers: $index"
detailed_placement
check_placement
report_stage "sram inputs before the route"

set touched 0
dict for {name terms} [net_pins] {
    set net [$block findNet $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "nets routed again: $touched"
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $build_dir/reports/sram_inputs_drc.rpt -droute_end_iter 64 -verbose 1
puts "router markers: [count_markers $build_dir/reports/sram_inputs_drc.rpt]"
stage_time route $start
write_db $build_dir/sram_inputs_routed.odb
exec env SRAM_INPUTS_STEP=antennas openroad -no_init -threads [ord::thread_count] -exit flow/sram_inputs.tcl >@ stdout 2>@ stderr
