source flow/common.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(SPARES_DB)]} {
    set database $::env(SPARES_DB)
}
read_db $database
set block [ord::get_db_block]

# a case file alters the database before the checks
if {[info exists ::env(SPARES_CASE)]} {
    source $::env(SPARES_CASE)
}

set misses 0
proc verdict {name ok figure} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $figure]
    if {!$ok} {
        incr ::misses
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# what a complete cluster holds, by role
set roles {
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
    xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 buf_4 sg13g2_buf_4
    delay sg13g2_dlygate4sd3_1 flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
    diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp
}

# clusters, by instance name
set clusters [dict create]
set spare_area 0.0
set cell_area 0.0
set cells {}
set trunk_cells {}
set unit_flops [dict create regfile {} scheduler {}]
set by_type [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$inst getName]
    if {[regexp {^(spare_\d+)_(.+)$} $name -> cluster role]} {
        dict set clusters $cluster $role $inst
        dict incr by_type [$master getName]
        set spare_area [expr {$spare_area + $area}]
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^clock_(trunk|htree)_\d+_buffer$} $name]} {
        lappend trunk_cells [list $name {*}[centre $inst]]
    } else {
        lappend cells [centre $inst]
    }
    if {[$master isSequential]} {
        foreach {unit pattern} {regfile u_core.u_regfile.* scheduler u_core.u_scheduler.*} {
            if {[string match $pattern $name]} {
                dict lappend unit_flops $unit [centre $inst]
            }
        }
    }
}
verdict clusters [expr {[dict size $clusters] > 0}] "[dict size $clusters] clusters"

# completeness
# every role with its master, the gates kept from repairs, every gate input tied and no gate output used,
# and the flops on a core_clk leaf with data low and reset high
set incomplete {}
set resized {}
set core_nets {}
dict for {cluster members} $clusters {
    set faults {}
    foreach {role master} $roles {
        if {![dict exists $members $role]} {
            lappend faults "no $role"
            continue
        }
        set inst [dict get $members $role]
        set found [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [string match sg13g2_sdfrbpq_* $found] && $found ne $master} {
            lappend resized "${cluster}_$role is $found"
        } elseif {$found ne $master} {
            lappend faults "$role is $found"
            continue
        }
        if {[string match sg13g2_sdf* $master]} {
            set clock [[$inst findITerm CLK] getNet]
            set data [[$inst findITerm D] getNet]
            set reset [[$inst findITerm RESET_B] getNet]
            if {$clock eq "NULL" || $data eq "NULL" || $reset eq "NULL"} {
                lappend faults "$role pins open"
                continue
            }
            lappend core_nets [$clock getName]
            if {![string match ${cluster}_tielo_net_* [$data getName]]} {
                lappend faults "$role D on [$data getName]"
            }
            if {![string match ${cluster}_tiehi_net_* [$reset getName]]} {
                lappend faults "$role RESET_B on [$reset getName]"
            }
            continue
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$role not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match ${cluster}_tielo_net_* [$net getName]]} {
                    lappend faults "$role/[[$iterm getMTerm] getName] not tied"
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend faults "$role/[[$iterm getMTerm] getName] in use"
            }
        }
    }
    if {[llength $faults]} {
        lappend incomplete "$cluster: [join $faults {, }]"
    }
}
verdict complete [expr {[llength $incomplete] == 0}] \
    [expr {[llength $incomplete] ? [join $incomplete "; "] : "every cluster holds its [expr {[llength $roles] / 2}] cells, tied"}]
if {[llength $resized]} {
    puts "     flops resized by the repairs: [join $resized {, }]"
}

# clock
# the spare flops hang on leaves of the free core_clk tree, never behind a lane clock gate
set gated {}
foreach name [lsort -unique $core_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gated $name
        }
    }
}
verdict flop_clocks [expr {[llength $core_nets] > 0 && [llength $gated] == 0}] \
    "[llength $core_nets] spare flops on [llength [lsort -unique $core_nets]] clock nets, [llength $gated] of them gated"

# positions
set sites [dict create]
dict for {cluster members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set sites $cluster [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}

# reach from every other standard cell to its nearest cluster
set furthest 0.0
set furthest_at {}
foreach cell $cells {
    lassign $cell x y
    set nearest 1e30
    dict for {cluster site} $sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    if {$nearest > $furthest} {
        set furthest $nearest
        set furthest_at $cell
    }
}
verdict reach [expr {[dict size $sites] > 0 && $furthest <= 250.0}] \
    [format "%.1f um (at most 250) from the cell at (%.0f %.0f) to its nearest cluster" $furthest {*}$furthest_at]

# the trunk and h-tree buffers are placed by the tree stage on their own lines, the root at the core's corner,
# and every metal-only change holds the clock tree, so they are reported apart from the reach
foreach cell $trunk_cells {
    lassign $cell name x y
    set nearest 1e30
    dict for {cluster site} $sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    if {$nearest > 250.0} {
        puts [format "     %s %.1f um from its nearest cluster, outside the reach" $name $nearest]
    }
}

# share of the standard-cell area
set share [expr {100.0 * $spare_area / $cell_area}]
verdict area [expr {$share >= 1.0 && $share <= 2.5}] \
    [format "%.0f um2, %.2f%% of %.0f um2 of standard cells (1 to 2.5)" $spare_area $share $cell_area]

# clusters beside the register file and the scheduler, within 60 um of one of the unit's flops
foreach {unit needed} {regfile 3 scheduler 2} {
    set beside {}
    dict for {cluster site} $sites {
        lassign $site sx sy
        foreach flop [dict get $unit_flops $unit] {
            lassign $flop x y
            if {hypot($x - $sx, $y - $sy) <= 60.0} {
                lappend beside $cluster
                break
            }
        }
    }
    verdict beside_$unit [expr {[llength $beside] >= $needed}] "[llength $beside] clusters (at least $needed): [join $beside {, }]"
}

# inventory
puts ""
puts "spare cells by type"
dict for {type count} $by_type {
    puts [format "  %-24s %4d" $type $count]
}
puts ""
set core [$block getCoreArea]
set middle_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
puts "clusters by region"
set regions [dict create]
dict for {cluster site} $sites {
    lassign $site x y
    dict lappend regions "[expr {$y >= $middle_y ? "north" : "south"}][expr {$x >= $middle_x ? "east" : "west"}]" $cluster
}
foreach region [lsort [dict keys $regions]] {
    puts [format "  %-10s %2d  %s" $region [llength [dict get $regions $region]] [join [dict get $regions $region] " "]]
}
puts ""

# tie nets on metal4 and above
# a change in metal1 to metal3 alone can't free the spares that such a net ties
set tie_nets 0
set upper_ties {}
foreach net [$block getNets] {
    if {![regexp {^spare_\d+_tie(lo|hi)_net_\d+$} [$net getName]]} continue
    incr tie_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] >= 4} {
            lappend upper_ties [$net getName]
            break
        }
    }
}
puts "spare tie nets wired on Metal4 or above: [llength $upper_ties] of $tie_nets"
foreach name $upper_ties {
    puts "  $name"
}
puts ""
puts "cluster sites"
dict for {cluster site} $sites {
    puts [format "  %s  %7.1f %7.1f" $cluster {*}$site]
}

if {$misses > 0} {
    puts "spares check: $misses misses"
    exit 1
}
puts "spares check: pass"
