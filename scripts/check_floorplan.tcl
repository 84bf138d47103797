source flow/common.tcl

set database $build_dir/place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}
read_db $database
set block [ord::get_db_block]

# a case file alters the database before the checks
if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
}

set misses 0
proc verdict {name ok figure} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $figure]
    if {!$ok} {
        incr ::misses
    }
}

# scan replacement
# a flop still plain outside the exempt set will grow by its scan twin, and that growth is counted as used area
set exempt [plain_flops]
set scan_area 0.0
set pending_area 0.0
set unreplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sg13g2_s?df} $name]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_sdf* $name]} {
        set scan_area [expr {$scan_area + $area}]
    } elseif {$inst ni $exempt} {
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
        if {$twin ne "NULL"} {
            set pending_area [expr {$pending_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        }
        lappend unreplaced [$inst getName]
    }
}
verdict scan_replaced [expr {[llength $unreplaced] == 0}] \
    [format "%d plain flops outside the exempt %d%s" [llength $unreplaced] [llength $exempt] \
        [expr {[llength $unreplaced] ? ", first [lindex $unreplaced 0]" : ""}]]

# utilization: cells, srams and scan growth over the core, pads and fill aside
# the target is the starting utilization, which the floorplan after scan replacement gives. the placed figure
# adds the spares, ties and repair buffers and is reported beside it.
proc utilization {block pending_area} {
    set core [$block getCoreArea]
    set used $pending_area
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isFiller] || [$master getType] eq "COVER"} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

set core [$block getCoreArea]
set placed [utilization $block $pending_area]
set starting_database $build_dir/scan.odb
if {[info exists ::env(STARTING_DB)]} {
    set starting_database $::env(STARTING_DB)
}
# the die is sized at the target, rounded up to whole rows, so the start is at most the target and a core
# one row lower would be above it
set target [setting CORE_UTILIZATION]
set row_height 3.78
if {![file exists $starting_database]} {
    verdict utilization 0 "$starting_database is missing"
} else {
    set starting_db [odb::dbDatabase_create]
    odb::read_db $starting_db $starting_database
    set starting_block [[$starting_db getChip] getBlock]
    set starting [utilization $starting_block 0.0]
    set height [um [[$starting_block getCoreArea] dy]]
    set row_lower [expr {$starting * $height / ($height - $row_height)}]
    verdict utilization [expr {$starting <= $target && $row_lower > $target}] \
        [format "%.2f%% at the start, %.2f%% a row lower (target %s), %.1f%% placed, scan flops %.0f um2, still to replace %.0f um2" \
            $starting $row_lower $target $placed $scan_area $pending_area]
}

# srams: count, orientation, inside the core, channels between neighbours
set srams [find_srams]
verdict sram_count [expr {[llength $srams] >= 10}] [llength $srams]
set channel [setting MACRO_CHANNEL]
set narrowest 1e9
foreach inst $srams {
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict "orientation" [expr {$orient in {R0 MX}}] "$name $orient"
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside} {
        verdict inside_core 0 $name
    }
    foreach other $srams {
        if {$other eq $inst || [$other getName] < $name} continue
        set far [$other getBBox]
        set dx [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax])}]
        set dy [expr {max([$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]
        set spacing [um [expr {max($dx, $dy)}]]
        set narrowest [expr {min($narrowest, $spacing)}]
        if {$spacing < $channel} {
            verdict channel 0 [format "%.2f um between %s and %s" $spacing $name [$other getName]]
        }
    }
}
verdict narrowest_channel [expr {$narrowest >= $channel}] [format "%.2f um (at least %s)" $narrowest $channel]

# pad sides
set die [$block getDieArea]
proc side {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    foreach {name distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $name
            set nearest $distance
        }
    }
    return $best
}

set expected_sides {
    west {adc_clk adc_i* adc_q*}
    north {rst_n core_clk}
    east {fe_ctrl* fe_status*}
    south {spi_sck spi_cs_n spi_mosi spi_miso irq test_mode* scan_en scan_in* scan_out*}
}
set wrong_sides 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pad ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} continue
    set want ""
    dict for {name patterns} $expected_sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set want $name
            }
        }
    }
    set found [side $pad]
    if {$found ne $want} {
        verdict pad_side 0 "$port on $found, wanted $want"
        incr wrong_sides
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(io)?(vdd|vss)_(north|east|south|west)_\d+$} [$inst getName] -> io rail want]} {
        set found [side $inst]
        if {$found ne $want} {
            verdict pad_side 0 "[$inst getName] on $found"
            incr wrong_sides
        }
    }
}
verdict pad_sides [expr {$wrong_sides == 0}] "$wrong_sides pads off their side"

# core supply pads per side
foreach rail {vdd vss} {
    set counts [dict create north 0 south 0 east 0 west 0]
    foreach inst [$block getInsts] {
        if {[regexp "^${rail}_(north|east|south|west)_\\d+$" [$inst getName] -> want]} {
            dict incr counts [side $inst]
        }
    }
    verdict "${rail}_pads" [expr {$counts eq {north 2 south 2 east 1 west 1}}] $counts
}

# routing layers in the settings
set layers "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
verdict routing_layers [expr {$layers eq "Metal1-TopMetal1"}] $layers

# scan chains
# databases ahead of the stitch stage have no chains yet
proc pad_core_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm $pin]
        if {$core_side ne "NULL"} {
            return [$core_side getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# loads of a net, looking through buffers and delay cells
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc source_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

set stage [file rootname [file tail $database]]
if {$stage in {floorplan scan macros pdn place}} {
    puts [format "%-4s %-24s %s" "--" chains "not stitched before the stitch stage"]
} else {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend scan_flops $inst
        }
    }
    set owner [dict create]
    set lengths {}
    foreach chain {0 1} {
        set net [pad_core_net scan_in\[$chain\] p2c]
        set stage_input ""
        foreach iterm [[pad_core_net scan_out\[$chain\] c2p] getITerms] {
            if {[$iterm isOutputSignal]} {
                set stage_input [[$iterm getInst] findITerm D]
            }
        }
        set members {}
        set ending "dead end"
        while {$net ne "NULL"} {
            set next {}
            foreach iterm [loads_through_buffers $net] {
                if {[[$iterm getMTerm] getName] eq "SCD" || $iterm eq $stage_input} {
                    lappend next $iterm
                }
            }
            if {[llength $next] != 1} {
                set ending [expr {[llength $next] ? "fork into [llength $next] scan inputs" : "dead end"}]
                break
            }
            set iterm [lindex $next 0]
            if {$iterm eq $stage_input} {
                set ending "end"
                break
            }
            set inst [$iterm getInst]
            if {[dict exists $owner $inst]} {
                set ending "loop at [$inst getName]"
                break
            }
            dict set owner $inst $chain
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
        }
        lappend lengths [llength $members]
        set last [expr {[llength $members] ? [[lindex $members end] getName] : "none"}]
        set synchronizer_end 0
        foreach inst [list [lindex $members 0] [lindex $members end]] {
            if {$inst ne "" && [string match {*sync.stage1*} [$inst getName]]} {
                set synchronizer_end 1
            }
        }
        verdict "chain_$chain" [expr {$ending eq "end" && !$synchronizer_end}] \
            [format "%d flops from scan_in\[%d\] to %s, %s after %s" [llength $members] $chain \
                [expr {$stage_input eq "" ? "no stage" : [[$stage_input getInst] getName]}] $ending $last]
    }
    verdict chains_balanced [expr {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 1}] [join $lengths " and "]
    set outside [expr {[llength $scan_flops] - [dict size $owner]}]
    verdict chains_cover [expr {$outside == 0}] \
        [format "%d of %d scan flops in a chain" [dict size $owner] [llength $scan_flops]]
    set scan_enable [pad_core_net scan_en p2c]
    set wrong_enable 0
    foreach inst $scan_flops {
        if {[source_through_buffers [[$inst findITerm SCE] getNet]] ne $scan_enable} {
            incr wrong_enable
        }
    }
    verdict scan_enable [expr {$wrong_enable == 0}] "$wrong_enable scan flops off scan_en"
}

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: pass"
