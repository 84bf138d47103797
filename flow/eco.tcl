source flow/common.tcl
set start [clock seconds]

# sessions
# two repair rounds, each on the extraction of the route before it, then the antennas, scan and capture hold
# and a last round for what the diodes and their routes changed. each session reads the database that the one
# before wrote, and the extraction of the last route.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "round1"}]
set inputs [dict create round1 route round2 eco_round1 antennas eco_round2 scanhold eco_antennas \
    capturehold eco_scanhold round3 eco_capturehold]
set parasitics [dict create round1 route round2 eco_round1 scanhold eco_antennas capturehold eco_antennas \
    round3 eco_antennas]
set modes [dict create scanhold scan capturehold capture]
read_db $build_dir/[dict get $inputs $step].odb
read_corners
set ::SIGNOFF_MODE [expr {[dict exists $modes $step] ? [dict get $modes $step] : "flow"}]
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

# antennas
# in the repair session the incremental global route ends congested, and repair_antennas there stopped with
# GRT-0232 and left its diodes unrouted. on the routed database in a session of its own it places them, and
# the detailed router joins them to their nets.
if {$step eq "antennas"} {
    set antennas [check_antennas]
    for {set pass 1} {$pass <= 3 && $antennas > 0} {incr pass} {
        repair_antennas_kept sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement
        global_connect

        # the router ripped up parts of the double-width clock trunk nets round the diodes' routes and left ten
        # of them open (eco-5), so they are routed again whole, as in the repair rounds
        global_route -start_incremental
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
        puts "router markers after antenna pass $pass: [count_markers $build_dir/reports/eco_drc.rpt]"
        set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
        puts "antenna nets after pass $pass: $antennas"
    }
    puts "antenna nets: $antennas"
    write_db $build_dir/eco_antennas.odb
    extract eco_antennas
    report_stage "antennas"
    stage_time antennas $start
    exec env ECO_STEP=scanhold openroad -no_init -threads [ord::thread_count] -exit flow/eco.tcl >@ stdout 2>@ stderr
    exit
}

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/[dict get $parasitics $step]_$corner.spef
}
report_stage "$step start"

# pins of every net before the repairs
set before [net_pins]

# scan and capture hold
# the test-mode sdc clocks the test clock muxes' trees by core_clk, which the flow sdc leaves on their own clocks,
# and a session can't swap the two (OpenSTA keeps an input delay that has a reference pin). hold into those
# trees is repaired here, one session a mode, with the delay cells that the cts stage's test sessions allow,
# and the last round routes the nets that these sessions change.
if {[dict exists $modes $step]} {
    set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

    # capture repairs only what misses. its worst path is the spi_mosi pad, which the scan sessions delay
    # already, and one more delay cell there for a 0.05 ns margin (capture hold +0.045 ns at fast) cost the
    # half-cycle path in func 0.19 ns of setup, which this session can't see (-0.079 ns).
    set margin [dict get {scanhold 0.05 capturehold 0.0} $step]
    repair_timing -hold -hold_margin $margin
    detailed_placement
    check_placement
    set after [net_pins]
    set file [open $build_dir/eco_${step}_nets.txt w]
    dict for {name terms} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            puts $file $name
        }
    }
    close $file
    report_stage "[dict get $modes $step] hold"
    write_db $build_dir/eco_$step.odb
    set next [expr {$step eq "scanhold" ? "capturehold" : "round3"}]
    exec env ECO_STEP=$next openroad -no_init -threads [ord::thread_count] -exit flow/eco.tcl >@ stdout 2>@ stderr
    exit
}

# repairs on extracted parasitics
# the routed wires stay; only nets whose pins change or move are routed again below
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# the last round repairs hold and the electrical leftovers alone. a net that a round buffers for setup is
# timed without its wire until the route, and a setup repair in the last round left a reset net of route-4 on
# a buf_1 at 410 fF (-1.37 ns).
if {$step ne "round3"} {
    # failing paths, every endpoint
    set report $build_dir/reports/eco_failing_paths_$step.rpt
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

    # long wires on failing paths
    # global routing detours some nets round the sram strips, and a small gate then drives a few hundred fF.
    # repair_timing resizes such drivers but could not buffer them here (RSZ-0075), so each driver of more than
    # 80 fF on a failing setup path gets a buf_8 beside it that takes the whole wire.
    set wire_buffers 0
    dict for {driver cap} $drivers {
        set pin [get_pins $driver]
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set box [$inst getBBox]
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
            -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name eco_wire_${step}_$wire_buffers
        incr wire_buffers
    }
    puts "failing-path drivers over 80 fF given a buffer: $wire_buffers"

    # slow clock edges
    # a few leaf nets of the adc_clk, spi_sck and bist trees reach their sinks through 300 um or more, and the
    # edges there were over 150 ps at the typical corner, about 0.2 ns at the slow one. the register clock pins
    # of each clock net that are slower than 0.17 ns at the slow corner get a buf_8 at their centre. the sram
    # clock pins are left alone, since a buffer there costs them their early tap and the sram inputs their hold.
    set slow_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $name] slew_max_rise]
            if {$slew ne "" && $slew > 0.17} {
                dict lappend slow_pins [$net getName] $iterm
            }
        }
    }
    set clock_buffers 0
    dict for {name pins} $slow_pins {
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        insert_buffer -net $name -load_pins [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
            -buffer_cell sg13g2_buf_8 -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
            -buffer_name eco_clock_${step}_$clock_buffers
        incr clock_buffers
    }
    puts "clock nets given a buffer at their slow sinks: $clock_buffers"

    # the margins cover the change in the touched nets' wires when they are routed again. buf_1 is barred,
    # because in a trial round it split the lane reset net into four buf_1 stages at 2 ns edges (-2.15 ns recovery)
    set_dont_use sg13g2_buf_1
    repair_design -slew_margin 20 -cap_margin 20
    unset_dont_use sg13g2_buf_1
}

# electrical leftovers
# repair_design leaves the test-mode select nets, which case analysis holds constant, at edges of 3.3 ns,
# and a few nets just over their capacitance or an sram pin's slew limit. each such net gets a buf_8 beside
# its driver, or beside its late loads when the driver is a buf_8 or buf_16 already.
set report $build_dir/reports/eco_electrical_$step.rpt
sta::redirect_file_begin $report
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set late_loads [dict create]
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    if {[$iterm isOutputSignal]} {
        dict set late_loads [$net getName] {}
    } else {
        dict lappend late_loads [$net getName] $iterm
    }
}
close $file
set electrical_buffers 0
dict for {name loads} $late_loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set driver_cell [[[$driver getInst] getMaster] getName]
    if {$driver_cell in {sg13g2_buf_8 sg13g2_buf_16}} {
        if {[llength $loads] == 0} continue
        set first [[[lindex $loads 0] getInst] getBBox]
        set names [lsort -unique [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        insert_buffer -net $name -load_pins $names -buffer_cell sg13g2_buf_8 \
            -location [list [um [$first xMin]] [um [$first yMin]]] -buffer_name eco_electrical_${step}_$electrical_buffers
    } else {
        set box [[$driver getInst] getBBox]
        insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [list [um [$box xMin]] [um [$box yMin]]] \
            -buffer_name eco_electrical_${step}_$electrical_buffers
    }
    incr electrical_buffers
}
puts "nets over a slew or capacitance limit given a buffer: $electrical_buffers"

# sram inputs
# the srams' inputs are characterized to 0.595 ns edges at the slow corner, and a net that a later stage routes
# again can come out slower than on the extraction here: on release-14 metric bank 0's A_BIST_ADDR[4], on a bist
# address net from one sg13g2_buf_4 across both metric banks, read 0.457 ns on the eco's extraction and 0.616 ns
# on the final database. buffered after the sram clock stage, such pins moved the sram clocks and missed hold
# (inputs-1, inputs-2). so here, ahead of the eco's and the sram clock stage's hold repairs, every sram input
# pin slower than 0.4 ns at the slow corner gets sg13g2_buf_4 beside it.
set sram_buffers 0
foreach inst [find_srams] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match {*_CLK} [[$iterm getMTerm] getName]]} continue
        if {[$net isDoNotTouch]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {$rise eq "" || $fall eq "" || max($rise, $fall) <= 0.4} continue
        puts [format "sram input pin %s: slew %.3f ns" $name [expr {max($rise, $fall)}]]
        lassign [pin_location $iterm] x y
        insert_buffer -net [$net getName] -load_pins [list $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
            -buffer_name eco_sram_input_${step}_$sram_buffers
        incr sram_buffers
    }
}
puts "sram input pins slower than 0.4 ns given a buffer: $sram_buffers"

if {$step ne "round3"} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
}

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
if {$step eq "round3"} {
    foreach session {scanhold capturehold} {
        set file [open $build_dir/eco_${session}_nets.txt]
        foreach name [split [string trim [read $file]] "\n"] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
        close $file
    }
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

# next session
switch $step {
    round1 {
        write_db $build_dir/eco_round1.odb
        extract eco_round1
        report_stage "round 1"
        exec env ECO_STEP=round2 openroad -no_init -threads [ord::thread_count] -exit flow/eco.tcl >@ stdout 2>@ stderr
    }
    round2 {
        write_db $build_dir/eco_round2.odb
        exec env ECO_STEP=antennas openroad -no_init -threads [ord::thread_count] -exit flow/eco.tcl >@ stdout 2>@ stderr
    }
    round3 {
        puts "antenna nets: [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]"
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        write_db $build_dir/eco.odb

        # parasitics and timing, as in the route stage
        extract eco
        report_stage "eco"
        report_design_area
        stage_time eco $start
        foreach mode {func scan capture bist} {
            exec env ROUTE_REPORT_MODE=$mode ROUTE_REPORT_STAGE=eco openroad -no_init -threads 4 -exit flow/route.tcl >@ stdout 2>@ stderr
        }
    }
}
