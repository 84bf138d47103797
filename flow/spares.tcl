source flow/common.tcl
set start [clock seconds]

read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# cluster contents
# a later metal-only change can take any of these: the gates and the delay cell are kept from every repair, and
# the flops are left free because the tree builder must reach their clock pins. each flop is of the core's reset
# scan type, so stitching puts it on a chain like any other core flop.
set roles {
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1
    nor2_1 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    xor2 sg13g2_xor2_1
    xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1
    buf_4 sg13g2_buf_4
    delay sg13g2_dlygate4sd3_1
    flop_0 sg13g2_sdfrbpq_1
    flop_1 sg13g2_sdfrbpq_1
    diode_0 sg13g2_antennanp
    diode_1 sg13g2_antennanp
}

# tie nets carry eight loads at most, the kit's fanout limit
set tie_fanout 8

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# standard cells
# the cells of the global placement, by 20 um bin, with their area and area-weighted centre
set bin_size 20.0
set cell_area 0.0
set cell_points {}
set bins [dict create]
set unit_flops [dict create regfile {} scheduler {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    lappend cell_points [list $x $y]
    set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] sum sum_x sum_y
    } else {
        lassign {0.0 0.0 0.0} sum sum_x sum_y
    }
    dict set bins $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
    if {[$master isSequential]} {
        foreach {unit pattern} {regfile u_core.u_regfile.* scheduler u_core.u_scheduler.*} {
            if {[string match $pattern [$inst getName]]} {
                dict lappend unit_flops $unit [list $x $y]
            }
        }
    }
}

set points {}
dict for {key value} $bins {
    lassign $value sum sum_x sum_y
    lappend points [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}] $sum]
}

# count
# the spread starts at 1.25% of the cell area, and the reach below adds the clusters for the empty strips at the
# core's edges, eight on release-14's placement, which ends near the 1.5% that the spare area aims at
set spare_area 0.0
foreach {role master} $roles {
    set spare_area [expr {$spare_area + [master_area $master]}]
}
set clusters [expr {int(round(0.0125 * $cell_area / $spare_area))}]
puts [format "standard cells %.0f um2, spare cluster %.1f um2 before ties, %d clusters to start with" \
    $cell_area $spare_area $clusters]

# weighted k-means
# each centre moves to the weighted mean of the points nearest it, so the clusters follow the placed density.
# fixed centres take part in the assignment but stay where they are.
proc nearest {x y centres} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

proc kmeans {points centres fixed iterations} {
    for {set pass 0} {$pass < $iterations} {incr pass} {
        set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
        foreach point $points {
            lassign $point x y weight
            set index [lindex [nearest $x $y $centres] 0]
            lassign [lindex $sums $index] sum sum_x sum_y
            lset sums $index [list [expr {$sum + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
        }
        set moved {}
        set index 0
        foreach centre $centres sum_entry $sums {
            lassign $sum_entry sum sum_x sum_y
            if {$index < $fixed || $sum == 0.0} {
                lappend moved $centre
            } else {
                lappend moved [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
            }
            incr index
        }
        set centres $moved
    }
    return $centres
}

# seeds are drawn from the heaviest points, each weighted by its squared distance to the centres so far
proc seed {points centres count} {
    for {set added 0} {$added < $count} {incr added} {
        set best ""
        set best_score -1.0
        foreach point $points {
            lassign $point x y weight
            set distance [lindex [nearest $x $y $centres] 1]
            set score [expr {$weight * $distance * $distance}]
            if {$score > $best_score} {
                set best [list $x $y]
                set best_score $score
            }
        }
        lappend centres $best
    }
    return $centres
}

# unit clusters
# host-visible changes fall in the register file and the scheduler, so three clusters sit among the register
# file's flops and two among the scheduler's before the rest are spread
set centres {}
foreach {unit count} {regfile 3 scheduler 2} {
    set flops [lmap flop [dict get $unit_flops $unit] {list {*}$flop 1.0}]
    if {[llength $flops] < $count} {
        error "$unit: [llength $flops] flops found"
    }
    set unit_centres [kmeans $flops [seed $flops {} $count] 0 20]
    puts "$unit: [llength $flops] flops, clusters at [lmap centre $unit_centres {format {(%.0f %.0f)} {*}$centre}]"
    lappend centres {*}$unit_centres
}
set fixed [llength $centres]

# sites
# a centre can fall between the cells it serves, in an sram keep-out or a channel blockage. each moves to the
# nearest bin that is at least a sixth full of cells and clear of macro halos and blockages, one cluster a bin.
# the bands at the core edges are sparse, and with a third the nearest such bin lay 242 um from a cell there
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [list 0 0 0 0]
    if {$halo ne "NULL"} {
        set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend keep_out [list [um [expr {[$box xMin] - [lindex $margin 0]}]] [um [expr {[$box yMin] - [lindex $margin 1]}]] \
                          [um [expr {[$box xMax] + [lindex $margin 2]}]] [um [expr {[$box yMax] + [lindex $margin 3]}]]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc clear_of {x y width height keep_out} {
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x - $width < $x1 && $y + $height > $y0 && $y - $height < $y1} {
            return 0
        }
    }
    return 1
}

# the rows themselves
# the repairs after placement add cells anywhere in the rows, also in strips that the global placement left
# empty: on release-14 a delay cell of the post-route repairs stood at the core's south edge, 291 um from its
# cluster. so the reach covers a point every 20 um or less over the rows, clear of macro halos and blockages,
# from 1 um inside the core's edges, besides the cells.
set core [$block getCoreArea]
proc grid_steps {low high} {
    set count [expr {int(ceil(($high - $low - 2.0) / 20.0))}]
    set steps {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend steps [expr {$low + 1.0 + $index * ($high - $low - 2.0) / $count}]
    }
    return $steps
}
set row_points {}
foreach x [grid_steps [um [$core xMin]] [um [$core xMax]]] {
    foreach y [grid_steps [um [$core yMin]] [um [$core yMax]]] {
        if {[clear_of $x $y 0.0 0.0 $keep_out]} {
            lappend row_points [list $x $y]
        }
    }
}
# a cluster laid out around a row site stays in the core and clear of the keep-outs
set row_sites {}
foreach point $row_points {
    lassign $point x y
    if {$x < [um [$core xMin]] + 15.0 || $x > [um [$core xMax]] - 15.0 || $y < [um [$core yMin]] + 10.0 ||
        $y > [um [$core yMax]] - 20.0 || ![clear_of $x $y 20.0 10.0 $keep_out]} continue
    lappend row_sites $point
}
puts "[llength $row_points] row points, [llength $row_sites] row sites"

# spread and reach
# the placed density leaves the sparse edges furthest from a cluster, so a cluster is added at the furthest
# cell or row point until every one lies within 240 um of a cluster's site, which leaves 10 um of the 250 um
# reach for legalization. the reach is measured from the sites, because a site can lie tens of um from its centre.
proc place_sites {centres} {
    set taken [dict create]
    set sites {}
    foreach centre $centres {
        lassign $centre cx cy
        set best ""
        set best_distance 1e30
        dict for {key value} $::bins {
            if {[dict exists $taken $key]} continue
            lassign $value sum sum_x sum_y
            if {$sum < $::bin_size * $::bin_size / 6.0} continue
            set x [expr {$sum_x / $sum}]
            set y [expr {$sum_y / $sum}]
            if {![clear_of $x $y 20.0 10.0 $::keep_out]} continue
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best_distance} {
                set best [list $key $x $y]
                set best_distance $distance
            }
        }
        # a centre put in a strip without cells, to reach it, takes the nearest row site when no such bin lies
        # within two bins of it
        if {$best eq "" || $best_distance > 2.0 * $::bin_size} {
            foreach site $::row_sites {
                lassign $site x y
                set key [list [expr {int($x / $::bin_size)}] [expr {int($y / $::bin_size)}]]
                if {[dict exists $taken $key]} continue
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best_distance} {
                    set best [list $key $x $y]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error [format "no site for the cluster at (%.0f %.0f)" $cx $cy]
        }
        dict set taken [lindex $best 0] 1
        lappend sites [lrange $best 1 2]
    }
    return $sites
}

set reach 240.0
set centres [kmeans $points [seed $points $centres [expr {$clusters - $fixed}]] $fixed 30]
while 1 {
    set sites [place_sites $centres]
    set furthest ""
    set furthest_distance 0.0
    foreach kind {cell row} list [list $cell_points $row_points] {
        foreach point $list {
            lassign $point x y
            set distance [lindex [nearest $x $y $sites] 1]
            if {$distance > $furthest_distance} {
                set furthest [list $x $y]
                set furthest_kind $kind
                set furthest_distance $distance
            }
        }
    }
    puts [format "%d clusters, furthest %s at (%.0f %.0f), %.0f um from its site" [llength $centres] \
        [dict get {cell cell row {row point}} $furthest_kind] {*}$furthest $furthest_distance]
    if {$furthest_distance <= $reach} break
    if {[llength $centres] >= $clusters + 20} {
        error [format "the point at (%.0f %.0f) is still %.0f um from a site" {*}$furthest $furthest_distance]
    }
    # a centre among cells follows them, and one for an empty strip of the rows stays where it is put
    if {$furthest_kind eq "cell"} {
        lappend centres $furthest
    } else {
        set centres [linsert $centres $fixed $furthest]
        incr fixed
    }
    set centres [kmeans $points $centres $fixed 30]
}

# cells
# each cluster is laid out in rows about 26 um wide around its site and legalized with the rest of the logic
set core_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL"} {
        set core_net [$core_side getNet]
    }
}
if {$core_net eq ""} {
    error "no core_clk pad"
}
set row_height [um [[$db findMaster sg13g2_inv_1] getHeight]]

proc add_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# the loads of one tie level, in nets of eight at most
proc tie {cluster level pins x y} {
    set block [ord::get_db_block]
    set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$level ? "L_HI" : "L_LO"}]
    set name [expr {$level ? "tiehi" : "tielo"}]
    set cells {}
    set index 0
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
        set inst [add_cell ${cluster}_${name}_$index $master $x $y]
        set net [odb::dbNet_create $block ${cluster}_${name}_net_$index]
        [$inst findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
        incr index
    }
    return $cells
}

set cluster_index 0
set added 0
set kept_cells {}
foreach site $sites {
    lassign $site site_x site_y
    set cluster [format "spare_%02d" $cluster_index]
    set x [expr {$site_x - 13.0}]
    set y [expr {$site_y - $row_height}]
    set low {}
    set high {}
    set kept {}
    foreach {role master} $roles {
        set inst [add_cell ${cluster}_$role $master $x $y]
        set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        if {$x > $site_x + 13.0} {
            set x [expr {$site_x - 13.0}]
            set y [expr {$y + $row_height}]
        }
        incr added
        if {$master eq "sg13g2_sdfrbpq_1"} {
            [$inst findITerm CLK] connect $core_net
            lappend low [$inst findITerm D]
            lappend high [$inst findITerm RESET_B]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low $iterm
            }
        }
        lappend kept $inst
    }
    set ties [concat [tie $cluster 0 $low $x $y] [tie $cluster 1 $high $x $y]]
    incr added [llength $ties]
    lappend kept_cells {*}$kept {*}$ties
    puts [format "%s at (%.1f %.1f)" $cluster $site_x $site_y]
    incr cluster_index
}
puts "spare clusters: $cluster_index, spare cells: $added"

# supplies
# global_connect passes over a dont_touch cell, so the supply pins are joined before the mark is set
global_connect
foreach inst $kept_cells {
    $inst setDoNotTouch 1
}

write_db $build_dir/spares.odb
stage_time spares $start
