source flow/common.tcl
set start [clock seconds]

# test-mode hold, one session each for scan and capture
# in both modes the test clock muxes hand core_clk to the adc_clk and spi_sck flops late, so core flops feeding
# them and the scan_in pads miss hold there. shift checks the scan inputs, capture the functional d paths
# between the former domains. each session reloads the tree under its own sdc.
if {[info exists ::env(CTS_TEST_HOLD)]} {
    set mode $::env(CTS_TEST_HOLD)
    read_db $build_dir/cts.odb
    read_corners
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    # the spi inputs need about 0.3 ns more in the test modes, but only 1 ns is spare on their half-cycle paths in func,
    # which this session does not see. the two longer delay cells are barred to keep within that.
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set block [ord::get_db_block]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "%s %s corner before: setup wns %.3f ns, hold wns %.3f ns" $mode $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin 0.1
    puts "$mode-mode hold cells: [expr {[llength [$block getInsts]] - $cells_before}]"
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "%s %s corner: setup wns %.3f ns, hold wns %.3f ns" $mode $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    report_design_area
    write_db $build_dir/cts.odb
    stage_time ${mode}_hold $start
    exit
}

read_db $build_dir/stitch.odb
read_corners
set ::SIGNOFF_MODE flow
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]
set core [$block getCoreArea]

# the net that a clock pad drives into the core
proc pad_net {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {$core_side ne "NULL"} {
            return [$core_side getNet]
        }
    }
    error "no pad on $port"
}

proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    # the buffer and its output net must not share a name, because Yosys refuses such a netlist
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

set core_net [pad_net core_clk]
set x_min [um [$core xMin]]
set y_min [um [$core yMin]]
set x_max [um [$core xMax]]
set y_max [um [$core yMax]]
set width [expr {$x_max - $x_min}]
set height [expr {$y_max - $y_min}]
set centre_x [expr {$x_min + $width / 2.0}]
set centre_y [expr {$y_min + $height / 2.0}]

# sinks, taken off the pad net before the tree is built
set sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
puts "core_clk sinks: [llength $sinks]"

# root and trunk
# the root sits in the core's northeast corner beside the core_clk pad, and the trunk runs
# straight to the core centre in segments of about 300 um
set trunk_master sg13g2_buf_16
set root_x [expr {$x_max - 30.0}]
set root_y [expr {$y_max - 30.0}]
set net [add_buffer clock_trunk_0 $trunk_master $root_x $root_y $core_net]
set trunk_nets [list $core_net $net]
set segments [expr {int(ceil((($root_x - $centre_x) + ($root_y - $centre_y)) / 300.0))}]
for {set step 1} {$step <= $segments} {incr step} {
    set x [expr {$root_x + ($centre_x - $root_x) * $step / double($segments)}]
    set y [expr {$root_y + ($centre_y - $root_y) * $step / double($segments)}]
    set net [add_buffer clock_trunk_$step $trunk_master $x $y $net]
    lappend trunk_nets $net
}

# h-tree
# four quadrant buffers, then four branch buffers in each quadrant, sixteen in all
set quadrant_nets {}
set branches {}
foreach {column row} {0 0 1 0 0 1 1 1} {
    set quadrant [expr {2 * $row + $column}]
    set x [expr {$x_min + $width * (2 * $column + 1) / 4.0}]
    set y [expr {$y_min + $height * (2 * $row + 1) / 4.0}]
    set quadrant_net [add_buffer clock_htree_$quadrant $trunk_master $x $y $net]
    lappend quadrant_nets $quadrant_net
    foreach {offset_x offset_y} {-1 -1 1 -1 -1 1 1 1} {
        set branch_column [expr {2 * $column + ($offset_x + 1) / 2}]
        set branch_row [expr {2 * $row + ($offset_y + 1) / 2}]
        set branch_x [expr {$x + $offset_x * $width / 8.0}]
        set branch_y [expr {$y + $offset_y * $height / 8.0}]
        set tap [add_buffer clock_tap_${branch_row}_$branch_column $trunk_master $branch_x $branch_y $quadrant_net]
        dict set branches $branch_row $branch_column $tap
    }
}

# early taps
# sram clock pins hang on the quadrant nets through two buffers a quadrant, ahead of the registers, and the leaf
# balance sets their lead. the clock gates take the first trunk segment, because the lane trees behind them
# reach across the die and are the deepest
set early [dict create]
set gates {}
set plain_sinks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [pin_location $iterm] x y
        set quadrant [expr {2 * ($y >= $centre_y) + ($x >= $centre_x)}]
        dict lappend early $quadrant $iterm
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $iterm
    } else {
        lappend plain_sinks $iterm
    }
}

set early_nets {}
dict for {quadrant pins} $early {
    set feed [add_buffer clock_early_${quadrant}_feed sg13g2_buf_8 {*}[centroid $pins] [lindex $quadrant_nets $quadrant]]
    set early_net [add_buffer clock_early_$quadrant sg13g2_buf_8 {*}[centroid $pins] $feed]
    foreach iterm $pins {
        $iterm connect $early_net
    }
    lappend early_nets $early_net
    puts "quadrant $quadrant: [llength $pins] sram clock pins"
}
set gate_tap 0
set gate_net [add_buffer clock_gates sg13g2_buf_16 {*}[centroid $gates] [lindex $trunk_nets [expr {$gate_tap + 1}]]]
foreach iterm $gates {
    $iterm connect $gate_net
}
lappend early_nets $gate_net
puts "clock gates: [llength $gates] from clock_trunk_$gate_tap"

# test clock muxes
# the placer puts each mux near the middle of its scan-mode loads, and a branch tap reached it through up to
# 1,100 um of wire, so its tree had core_clk 1.3 ns after the port registers' mean in scan. each mux takes the
# nearest of the last trunk net and the quadrant nets instead.
set mux_feeds {}
foreach net [concat [list [lindex $trunk_nets end]] $quadrant_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend mux_feeds [list $net {*}[pin_location $iterm]]
        }
    }
}
set registers {}
foreach iterm $plain_sinks {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_mux2_2"} {
        lappend registers $iterm
        continue
    }
    lassign [pin_location $iterm] x y
    set nearest ""
    set nearest_distance inf
    foreach feed $mux_feeds {
        lassign $feed net feed_x feed_y
        set distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    $iterm connect $nearest
    puts [format "test clock mux %s from %s, %.0f um" [[$iterm getInst] getName] [$nearest getName] $nearest_distance]
}

# registers to the nearest branch
foreach iterm $registers {
    lassign [pin_location $iterm] x y
    set column [expr {min(3, max(0, int(($x - $x_min) / ($width / 4.0))))}]
    set row [expr {min(3, max(0, int(($y - $y_min) / ($height / 4.0))))}]
    $iterm connect [dict get $branches $row $column]
}
foreach net [concat $trunk_nets $quadrant_nets $early_nets] {
    puts [format "%-20s fanout %d" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}

# sram columns
set sram_boxes {}
foreach inst [find_srams] {
    set box [$inst getBBox]
    lappend sram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set sram_columns {}
foreach box [lsort -real -index 0 $sram_boxes] {
    lassign $box left bottom right top
    if {[llength $sram_columns] > 0 && $left <= [lindex $sram_columns end 1]} {
        lset sram_columns end 1 [expr {max($right, [lindex $sram_columns end 1])}]
    } else {
        lappend sram_columns [list $left $right]
    }
}

# the column nearest a sink, and the number of srams below it in that column
proc sram_zone {x y} {
    set nearest 0
    set nearest_gap inf
    set index 0
    foreach column $::sram_columns {
        lassign $column left right
        set gap [expr {max(0.0, $left - $x, $x - $right)}]
        if {$gap < $nearest_gap} {
            set nearest $index
            set nearest_gap $gap
        }
        incr index
    }
    lassign [lindex $::sram_columns $nearest] left right
    set band 0
    foreach box $::sram_boxes {
        lassign $box box_left bottom box_right top
        if {$box_left >= $left && $box_right <= $right && $top <= $y} {
            incr band
        }
    }
    return $nearest,$band
}

# leaf groups
# the builder clusters sinks by distance alone, and a leaf buffer on one side of an sram then drives sinks on
# the other side through 400 to 700 um of wire, 0.2 to 0.35 ns late. every tap and lane gate drives one buffer
# for each group of its sinks between the same srams, and the builder makes the leaves below those. the test
# clock muxes stay on the tap, so the adc_clk and spi_sck flops are not clocked later with the groups in scan.
proc split_by_zone {name net} {
    set zones [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            dict lappend zones [sram_zone {*}[pin_location $iterm]] $iterm
        }
    }
    set groups [dict values $zones]
    # the smallest group joins the nearest other while the driver has more than eight
    while {[llength $groups] > 8} {
        set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
        lassign [centroid [lindex $groups 0]] x y
        set nearest 1
        set nearest_distance inf
        for {set index 1} {$index < [llength $groups]} {incr index} {
            lassign [centroid [lindex $groups $index]] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        lset groups $nearest [concat [lindex $groups $nearest] [lindex $groups 0]]
        set groups [lrange $groups 1 end]
    }
    set zone_nets {}
    set index 0
    foreach pins $groups {
        foreach iterm $pins {
            $iterm disconnect
        }
        set zone_net [add_buffer ${name}_$index sg13g2_buf_8 {*}[centroid $pins] $net]
        foreach iterm $pins {
            $iterm connect $zone_net
        }
        lappend zone_nets $zone_net
        incr index
    }
    return $zone_nets
}

set group_nets {}
dict for {row columns} $branches {
    dict for {column net} $columns {
        lappend group_nets {*}[split_by_zone [$net getName] $net]
    }
}

# lane gates
set gated_nets {}
set lane 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    # the bist gate opens only in bist mode, and its tree is left whole
    if {![string match *lane_gate* [$inst getName]]} {
        lappend gated_nets [$gated getName]
        continue
    }
    set loads [lsearch -all -inline -not [$gated getITerms] [$inst findITerm GCLK]]
    foreach iterm $loads {
        $iterm disconnect
    }
    set lane_net [add_buffer clock_lane_$lane sg13g2_buf_16 {*}[pin_location [$inst findITerm GCLK]] $gated]
    foreach iterm $loads {
        $iterm connect $lane_net
    }
    lappend group_nets {*}[split_by_zone clock_lane_$lane $lane_net]
    incr lane
}
foreach net $group_nets {
    puts [format "%-20s fanout %d" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}

# trunk rule
# the lane trees' trunks run from the first trunk net to their zone buffers: the gates buffer's net, each
# lane gate's gated clock and the net of the lane buffer on it
set rule_nets [concat $trunk_nets $quadrant_nets]
set lane_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *lane_gate* [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    lappend rule_nets [[$inst findITerm CLK] getNet] $gated
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16"} {
            lappend rule_nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
    incr lane_gates
}
set rule_nets [lsort -unique $rule_nets]
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $rule_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk rule on [llength $rule_nets] nets, $lane_gates lane gates: [join [lsort [lmap net $rule_nets {$net getName}]] {, }]"

# leaves
# every group, the bist gate and every clock mux is listed, because the builder leaves unlisted nets alone
set leaf_nets [concat [lmap net $group_nets {$net getName}] $gated_nets]
foreach port {adc_clk spi_sck} {
    foreach iterm [[pad_net $port] getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_mux2_2]} {
            lappend leaf_nets [[[[$iterm getInst] findITerm X] getNet] getName]
        }
    }
}
puts "leaf nets: [llength $leaf_nets]"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load
stage_time tree $start

# long leaf wires
# the adc_clk, spi_sck and bist trees hold a few sinks spread over the die, and the builder leaves leaf wires
# of up to 1,100 um on one buffer, whose sinks then see edges of 300 to 500 ps. in these trees each group of
# sinks more than 250 um from its driver gets a buffer of its own at the group's centre. the core_clk trees
# are evened out by the leaf balance.
set tree_nets {}
set pending {}
foreach name {u_core.adc_clk_muxed u_core.spi_clk_muxed u_core.bist_clk} {
    lappend pending [$block findNet $name]
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $tree_nets} continue
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
puts "adc_clk, spi_sck and bist tree nets: [llength $tree_nets]"

set split 0
foreach net $tree_nets {
    set driver ""
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [pin_location $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 250.0} continue
        set key [expr {int($x / 150.0)}],[expr {int($y / 150.0)}]
        dict lappend groups $key $iterm
    }
    # the buffer goes halfway to its group, because at the group's centre the whole wire stayed on the driver
    # and slowed the edges at its near sinks
    dict for {key pins} $groups {
        set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lassign [centroid $pins] x y
        set location [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]]
        insert_buffer -net [$net getName] -load_pins $names -buffer_cell sg13g2_buf_8 \
            -location $location -buffer_name clock_split_$split -net_name clock_split_${split}_net
        incr split
    }
}
puts "clock groups split off: $split"

# fanout
# the builder leaves some small trees with one level, whose buffer drives 16 or 32 sinks against the kit's
# limit of 8. the sinks of such a buffer are halved until each part has eight at most, and each part gets a
# buffer at its centre.
set fanout_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
    if {[llength $loads] <= 8} continue
    foreach pins [halves $loads] {
        set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        insert_buffer -net [$net getName] -load_pins $names -buffer_cell sg13g2_buf_8 \
            -location [centroid $pins] -buffer_name clock_fanout_$fanout_buffers -net_name clock_fanout_${fanout_buffers}_net
        incr fanout_buffers
    }
}
puts "clock fanout buffers: $fanout_buffers"

# adc capture branch
# the adc inputs have a hold budget of 0 ns at the pads, and through the adc_clk tree's six levels the registers
# that take them needed about ten delay cells a bit (release 1.0). these registers, and the sample sram clock
# pins that they write into, hang on buf_8 cells off one buf_16 at the test clock mux instead, and the tree
# buffers left without loads are removed. the buf_16 keeps the branch wires of 600 to 800 um off the mux,
# whose edge slowed from 0.47 to 0.71 ns at the slow corner under them and put the fe_ctrl registers, late
# on the tree, 1.3 ns after the mean of the port registers in scan (release-5).
set adc_root [$block findNet u_core.adc_clk_muxed]
set adc_buffers {}
set capture_pins {}
set sram_pins {}
set pending [list $adc_root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sram_pins $iterm
        } elseif {[string match sg13g2_buf* [$master getName]]} {
            lappend adc_buffers [$inst getName]
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[$master isSequential] && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
            foreach driver [[[$inst findITerm D] getNet] getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
                    lappend capture_pins $iterm
                }
            }
        }
    }
}
foreach iterm [$adc_root getITerms] {
    if {[$iterm isOutputSignal]} {
        set adc_branch [add_buffer clock_adc_branch sg13g2_buf_16 {*}[pin_location $iterm] $adc_root]
    }
}

# each buffer drives eight pins at most, the kit's fanout limit
foreach {name pins} [list clock_adc_capture $capture_pins clock_adc_sram $sram_pins] {
    set index 0
    foreach group [halves $pins] {
        foreach iterm $group {
            $iterm disconnect
        }
        set branch [add_buffer ${name}_$index sg13g2_buf_8 {*}[centroid $group] $adc_branch]
        foreach iterm $group {
            $iterm connect $branch
        }
        incr index
    }
    puts "$name: [llength $pins] clock pins on $index buffers"
}
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $adc_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
    }
}
puts "adc tree buffers left without loads and removed: $removed"
detailed_placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf balance
# the trees below small groups end up to 0.9 ns ahead of those below large ones. each group gets
# one buffer for every 0.1 ns that its latest register is ahead of the latest overall, and the sram clock pins
# are held about 0.5 ns ahead of the registers that launch into them in the same way, within the skew limit.
proc sink_arrivals {net} {
    set arrivals {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
                if {$arrival ne "" && $arrival > 0} {
                    lappend arrivals $arrival
                }
            } elseif {[string match sg13g2_buf* [$master getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $arrivals
}

proc delay_net {net count} {
    for {set step 0} {$step < $count} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } else {
                set location [pin_location $iterm]
            }
        }
        set name clock_balance_$::balance_buffers
        insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name $name -net_name ${name}_net
        incr ::balance_buffers
    }
}

# registers that launch into the srams
# most of them are lane registers behind the clock gates, whose trees came out about 0.2 ns earlier after
# routing than the placement estimate. a lead over the mean of every register then left the sram clock only
# 0.07 ns ahead of them in release-2, and the sram inputs took 2.7 delay cells each, so the lead is set
# against these registers instead. the data pins hold 0.5 to 0.6 ns at the slow corner against the registers'
# 0.4 ns clock-to-output, and 5% ocv takes about 0.1 ns of the unshared tree, so a lead of 0.3 ns still left
# one delay cell on most sram data pins. the lead is 0.5 ns, which the write paths' 5 ns of setup slack allows.
# the skew limit of 0.6 ns counts the sram clock pins too, and at 0.5 ns from the launchers' mean they came
# 0.634 ns ahead of the latest register (cts-7), so no sram clock pin is set more than 0.55 ns ahead of it.
set sram_launchers {}
foreach sram [find_srams] {
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                dict set sram_launchers [[$driver getInst] getName] 1
            }
        }
    }
}
puts "registers launching into the srams: [dict size $sram_launchers]"

set balance_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set latest 0.0
    set all_arrivals {}
    set group_latest [dict create]
    foreach net $group_nets {
        set arrivals [sink_arrivals $net]
        if {[llength $arrivals] == 0} continue
        dict set group_latest $net [tcl::mathfunc::max {*}$arrivals]
        set latest [expr {max($latest, [dict get $group_latest $net])}]
        lappend all_arrivals {*}$arrivals
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$all_arrivals] / [llength $all_arrivals]}]
    set added $balance_buffers
    dict for {net arrival} $group_latest {
        delay_net $net [expr {int(($latest - $arrival) / 0.1)}]
    }
    set launch_arrivals {}
    foreach name [dict keys $sram_launchers] {
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        if {$arrival ne "" && $arrival > 0} {
            lappend launch_arrivals $arrival
        }
    }
    set launch_mean [expr {[tcl::mathop::+ 0.0 {*}$launch_arrivals] / [llength $launch_arrivals]}]
    set sram_target [expr {max($launch_mean - 0.5, $latest - 0.55)}]
    foreach net $early_nets {
        if {$net eq $gate_net} continue
        delay_net $net [expr {int(ceil(($sram_target - [tcl::mathfunc::min {*}[sink_arrivals $net]]) / 0.1))}]
    }
    puts [format "balance round %d: registers latest %.3f ns, mean %.3f, sram launchers %.3f, %d buffers added" \
        $round $latest $mean $launch_mean [expr {$balance_buffers - $added}]]
    if {$balance_buffers == $added} break
    estimate_parasitics -placement
}
puts "balance buffers: $balance_buffers"
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock core_clk

# repairs
# the margin covers the gap between placement parasitics and extraction; the sram input holds set the count
repair_design
repair_timing -setup
stage_time setup $start
repair_timing -hold -hold_margin 0.1
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
puts "hold cells: $hold_cells"
stage_time hold $start

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "%s corner: setup wns %.3f ns, hold wns %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_design_area
write_db $build_dir/cts.odb
stage_time cts $start

# test-mode hold
# one session can't swap the flow sdc for a test-mode sdc, because OpenSTA can't unset an input delay that has a
# reference pin, so further sessions repair scan and capture hold on cts.odb and write it back
foreach mode {scan capture} {
    exec env CTS_TEST_HOLD=$mode openroad -no_init -threads 4 -exit flow/cts.tcl >@ stdout 2>@ stderr
}
