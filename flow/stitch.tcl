source flow/common.tcl
set start [clock seconds]

read_db $build_dir/place.odb
read_corners
set ::SIGNOFF_MODE flow
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]

# the net between a pad and the core
proc core_side_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm $pin]
        if {$core_side ne "NULL"} {
            return [$core_side getNet]
        }
    }
    error "no pad on $port"
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# chain ends
# each chain runs from the core side of scan_in[c] into the stage register behind scan_out[c]
set chain_ends {}
foreach chain {0 1} {
    set stage ""
    foreach iterm [[core_side_net scan_out\[$chain\] c2p] getITerms] {
        if {[$iterm isOutputSignal]} {
            set stage [$iterm getInst]
        }
    }
    set stage_input [$stage findITerm D]
    set chain_input [$stage_input getNet]
    set source ""
    foreach iterm [$chain_input getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        }
    }
    dict set chain_ends $chain [list $chain_input $source $stage_input]
    puts "chain $chain: [$chain_input getName] -> [$stage getName]/D"
}

# scan flops, by the scan data pin of their master
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# clock domains
# in scan the test clock muxes put core_clk on the adc_clk and spi_sck flops about 1 ns behind the core flops.
# a link from a core flop into one of them is a shift hold risk, while the reverse link only gives up setup
# margin out of a 40 ns period. each chain therefore ends with its late flops, which feed the core_clk
# register behind scan_out. that leaves one hold risk a chain, at the step from the core flops into the
# late ones, and hold repair in scan mode covers it with the functional core_clk to adc_clk paths.
# the late flops never start a chain, because scan_in is timed against core_clk in func and bist too.
set late {}
foreach register [all_registers -clock {adc_clk spi_sck} -edge_triggered] {
    dict set late [sta::sta_to_db_inst $register] 1
}

# halves
# the die splits at the median flop x, so the chains differ by one flop at most, and chain 0 takes the odd one.
# the chain whose scan_in pad lies further west takes the west half.
set pad_x {}
foreach chain {0 1} {
    lappend pad_x [lindex [location [lindex [dict get $chain_ends $chain] 1]] 0]
}
set west_chain [expr {[lindex $pad_x 0] <= [lindex $pad_x 1] ? 0 : 1}]
set by_x [lmap pair [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [location [$inst findITerm CLK]] 0]}]] {
    lindex $pair 0
}]
set split [expr {$west_chain == 0 ? ([llength $by_x] + 1) / 2 : [llength $by_x] / 2}]
set halves [list [lrange $by_x 0 $split-1] [lrange $by_x $split end]]
if {$west_chain == 1} {
    set halves [lreverse $halves]
}

# serpentine over columns
# columns 30 um wide, walked up and down in turn, keep each link short without a long return.
# wider columns lengthen the links inside a column, narrower ones add climbs (20 um: 150 mm, 30: 138, 60: 160)
set column_width 30.0
proc serpentine {insts x_min x_max} {
    set columns [expr {max(1, int(round(($x_max - $x_min) / $::column_width)))}]
    set width [expr {($x_max - $x_min) / $columns}]
    set keyed {}
    foreach inst $insts {
        lassign [location [$inst findITerm CLK]] x y
        set column [expr {min($columns - 1, int(($x - $x_min) / $width))}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

set orders {}
foreach chain {0 1} {
    set members [lindex $halves $chain]
    set xs [lmap inst $members {lindex [location [$inst findITerm CLK]] 0}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set late_members {}
    set core_members {}
    foreach inst $members {
        if {[dict exists $late $inst]} {
            lappend late_members $inst
        } else {
            lappend core_members $inst
        }
    }

    # clock groups
    # in shift the clock gates are open, but each gate's lane tree still reaches its flops at another time than
    # the taps of the free tree, and in release-2 such links held most of the 591 delay cells on scan data pins.
    # the core flops are therefore walked one clock net at a time, west to east by the group's mean x, so that
    # only the step from one group into the next crosses trees.
    set groups [dict create]
    foreach inst $core_members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {name insts} $groups {
        set xs [lmap inst $insts {lindex [location [$inst findITerm CLK]] 0}]
        lappend keyed [list $name [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]]
    }
    set core_order {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend core_order {*}[serpentine [dict get $groups [lindex $entry 0]] $x_min $x_max]
    }
    dict set orders $chain [concat $core_order [serpentine $late_members $x_min $x_max]]
    puts [format "chain %d: %d flops in %d clock groups, %d on adc_clk or spi_sck, x %.0f to %.0f um" \
        $chain [llength $members] [dict size $groups] [llength $late_members] $x_min $x_max]
}

# stitching
set scan_enable [core_side_net scan_en p2c]
set total_wire 0.0
foreach chain {0 1} {
    lassign [dict get $chain_ends $chain] chain_input source stage_input
    $stage_input disconnect
    set previous_net $chain_input
    set previous_pin $source
    set wire 0.0
    foreach inst [dict get $orders $chain] {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous_net
        set wire [expr {$wire + [distance $previous_pin [$inst findITerm SCD]]}]
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous_net [$output getNet]
        set previous_pin $output
    }
    $stage_input connect $previous_net
    set wire [expr {$wire + [distance $previous_pin $stage_input]}]
    set total_wire [expr {$total_wire + $wire}]
    set order [dict get $orders $chain]
    puts [format "chain %d: length %d, first %s, last %s, stitching %.1f mm" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName] [expr {$wire / 1000.0}]]
}
puts [format "stitching wire estimate: %.1f mm (centre to centre, Manhattan)" [expr {$total_wire / 1000.0}]]
stage_time links $start

# scan enable tree and long links
# repair_design leaves a net under case analysis alone, and scan_en is held in every mode. its hold is
# lifted here so that the repair buffers the scan enable to every flop.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
stage_time repair $start

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "%s corner: setup wns %.3f ns, hold wns %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_design_area
write_db $build_dir/stitch.odb
stage_time stitch $start
