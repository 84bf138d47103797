source flow/common.tcl

set database $build_dir/cts.odb
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
}

set misses 0
proc verdict {name ok figure} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $figure]
    if {!$ok} {
        incr ::misses
    }
}

if {![file exists $database]} {
    verdict database 0 "$database is missing"
    puts "clock check: $misses misses"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# timing at the slow corner, in func
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# parasitics
# a routed database is timed on its own slow-corner extraction, and the tree stage's on placement estimates.
# the extraction leaves out drivers whose nets have no wire (ports and pads joined by abutment, unused spare
# and sram outputs), and any other driver that it left out would be timed on a bare pin
set timed 1
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
    if {![file exists $spef]} {
        verdict parasitics 0 "$spef is missing"
        set timed 0
    } else {
        read_spef $spef
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set lines [split $annotation "\n"]
        set bare_at [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
        set partial_at [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
        if {$bare_at < 0 || $partial_at < $bare_at} {
            verdict parasitics 0 "no annotation summary for [file tail $spef]"
        } else {
            set unwired 0
            set wired {}
            foreach line [lrange $lines [expr {$bare_at + 1}] [expr {$partial_at - 1}]] {
                set name [string trim $line]
                if {$name eq ""} continue
                set port [get_ports -quiet $name]
                set pin [get_pins -quiet $name]
                if {$port ne ""} {
                    set db_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
                } elseif {$pin ne ""} {
                    set db_net [[sta::sta_to_db_pin $pin] getNet]
                } else {
                    lappend wired $name
                    continue
                }
                if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
                    incr unwired
                } else {
                    lappend wired $name
                }
            }
            regexp {^Found (\d+) partially} [lindex $lines $partial_at] -> partial
            verdict parasitics [expr {[llength $wired] == 0 && $partial == 0}] \
                [format "%s, %d unannotated drivers without a wired net, %d on wired nets or not found%s, %d partially annotated" \
                    [file tail $spef] $unwired [llength $wired] \
                    [expr {[llength $wired] ? " ([join [lrange $wired 0 4] {, }])" : ""}] $partial]
        }
    }
} else {
    estimate_parasitics -placement
}

# a case file alters the database or its timing before the checks
if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
}

# trunk nets
# traced from the core_clk pad through the sg13g2_buf_16 trunk and h-tree buffers to the h-tree's branch
# buffers, whose nets feed no further buf_16, and from each lane clock gate through its gated clock and lane
# buffer to the lane's zone buffers
proc lane_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *lane_gate* [$inst getName]]}]
}

proc loads {net master} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $master} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

set pad_net NULL
set port [$block findBTerm core_clk]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} {
            set pad_net [$core_side getNet]
        }
    }
}

set trunk_nets {}
set branch_buffers {}
set reached_gates {}
set pending [expr {$pad_net eq "NULL" ? {} : [list $pad_net]}]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $trunk_nets} continue
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lane_gate $inst]} {
            lappend reached_gates $inst
            continue
        }
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set further [llength [loads $output sg13g2_buf_16]]
        foreach load [loads $output sg13g2_slgcp_1] {
            incr further [lane_gate $load]
        }
        if {$further > 0} {
            lappend pending $output
        } else {
            lappend branch_buffers $inst
        }
    }
}

set design_gates {}
foreach inst [$block getInsts] {
    if {[lane_gate $inst]} {
        lappend design_gates $inst
    }
}
set reached_gates [lsort -unique $reached_gates]
set lanes 0
set zone_buffers 0
foreach gate $reached_gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    lappend trunk_nets $gated
    set lane_buffers [loads $gated sg13g2_buf_16]
    if {[llength $lane_buffers] != 1} continue
    set lane_net [[[lindex $lane_buffers 0] findITerm X] getNet]
    if {$lane_net eq "NULL"} continue
    set zones [llength [loads $lane_net sg13g2_buf_8]]
    if {$zones == 0} continue
    lappend trunk_nets $lane_net
    incr lanes
    incr zone_buffers $zones
}

# the tree stage's own names must all lie on the trace, so that a net lost from it can't pass
set named {}
set untraced {}
foreach net [$block getNets] {
    if {![regexp {^clock_((trunk|htree|lane)_\d+|gates)$} [$net getName]]} continue
    lappend named $net
    if {$net ni $trunk_nets} {
        lappend untraced [$net getName]
    }
}
set expected [expr {[llength $named] + 1 + [llength $design_gates]}]
set counted [expr {[llength $branch_buffers] == 16 && [llength $design_gates] == 4 && \
    [llength $reached_gates] == 4 && $lanes == 4 && [llength $untraced] == 0 && [llength $trunk_nets] == $expected}]
verdict trunk_nets $counted [format "%d nets (%d expected), %d h-tree branch buffers, %d of %d lane gates, %d lanes to %d zone buffers%s" \
    [llength $trunk_nets] $expected [llength $branch_buffers] [llength $reached_gates] [llength $design_gates] \
    $lanes $zone_buffers [expr {[llength $untraced] ? ", off the trace: [join $untraced {, }]" : ""}]]
puts "     [join [lsort [lmap net $trunk_nets {$net getName}]] {, }]"

# trunk rule: double width and double spacing on every routing layer
set tech [ord::get_db_tech]
set bare {}
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    set ok [expr {$rule ne "NULL"}]
    if {$ok} {
        foreach layer_name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            set layer [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] || \
                    [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                set ok 0
            }
        }
    }
    if {!$ok} {
        lappend bare [$net getName]
    }
}
verdict trunk_rule [expr {[llength $trunk_nets] > 0 && [llength $bare] == 0}] \
    [expr {[llength $bare] ? "without the rule: [join $bare {, }]" : "double width and spacing"}]

if {!$timed} {
    puts "clock check: $misses misses"
    exit 1
}

# clock pins of core_clk registers and srams
set core_clock [get_clocks core_clk]
set register_arrivals {}
set sram_arrivals {}
set latest ""
set earliest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pattern {*_CLK}
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        set pattern CLK
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [lsearch [get_property $pin clocks] $core_clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {[$master isBlock]} {
            lappend sram_arrivals $arrival
        } else {
            lappend register_arrivals $arrival
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
set registers [llength $register_arrivals]
set srams [llength $sram_arrivals]
verdict clock_sinks [expr {$registers > 4500 && $srams >= 10}] "$registers registers, $srams sram clock pins"

# an arrival of zero means an ideal or unconnected clock, which must not pass as a short tree
if {$registers > 0 && $srams > 0 && [lindex $earliest 0] > 0} {
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    verdict insertion_delay [expr {$insertion < 3.5}] [format "%.3f ns (under 3.5) at %s" $insertion [lindex $latest 1]]
    verdict skew [expr {$skew < 0.6}] [format "%.3f ns (under 0.6), earliest %s" $skew [lindex $earliest 1]]
    puts [format "     register arrivals %.3f to %.3f ns, mean %.3f; sram arrivals %.3f to %.3f ns, mean %.3f" \
        [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] [mean $register_arrivals] \
        [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] [mean $sram_arrivals]]
} else {
    verdict arrivals 0 "no positive core_clk arrival on the registers and srams"
}

if {$misses > 0} {
    puts "clock check: $misses misses"
    exit 1
}
puts "clock check: pass"
