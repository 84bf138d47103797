source flow/common.tcl
set start [clock seconds]

read_db $build_dir/macros.odb

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, joined to the twelve core supply pads
set block [ord::get_db_block]
set power_pads {}
set ground_pads {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { lappend power_pads [$inst getName] }
        sg13g2_IOPadVss { lappend ground_pads [$inst getName] }
    }
}
puts "core supply pads: [llength $power_pads] vdd, [llength $ground_pads] vss"
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5 \
    -connect_to_pads -power_pads $power_pads -ground_pads $ground_pads

# rails and straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.4 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.4 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# srams
# their supply pins run upright on Metal4, so Metal5 straps cross them and rise to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pad connections
# pdngen joins the pads on the east and west rows, where each strap on TopMetal2 crosses the ring on
# TopMetal1. On the north and south rows the ring sides are TopMetal2 too, so it stops every pad strap
# 2 um short of the ring. There the outer ring (VDD) is reached by closing that gap, and the inner ring
# (VSS) by TopMetal1 jumpers that pass under the outer ring.
# The VDD pads get no strap from pdngen, because their vdd pin on TopMetal2 ends short of the core side
# of the cell, so each one gets a TopMetal2 strap from that pin to the ring.
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set spacing [dbu 2.0]
set jumper_width [dbu 5.0]
set ring_via ""
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[$via getBottomLayer] eq $top1 && [$box getDX] == $jumper_width && [$box getDY] == $jumper_width} {
        set ring_via $via
    }
}
if {$ring_via eq ""} {
    error "no 5 x 5 um TopVia2 array among the ring vias"
}

proc supply_boxes {net layer} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# ring sides of one net: the long shapes outside the core
proc ring_side {net side} {
    set core $::core
    foreach box [concat [supply_boxes $net $::top1] [supply_boxes $net $::top2]] {
        lassign $box x0 y0 x1 y1
        switch $side {
            south { if {$y1 <= [$core yMin] && $x1 - $x0 > [$core dx] / 2} { return $box } }
            north { if {$y0 >= [$core yMax] && $x1 - $x0 > [$core dx] / 2} { return $box } }
            west { if {$x1 <= [$core xMin] && $y1 - $y0 > [$core dy] / 2} { return $box } }
            east { if {$x0 >= [$core xMax] && $y1 - $y0 > [$core dy] / 2} { return $box } }
        }
    }
    error "no $side ring side on $net"
}

proc overlaps {box others gap} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $gap && $a0 < $x1 + $gap && $y0 < $b1 + $gap && $b0 < $y1 + $gap} {
            return 1
        }
    }
    return 0
}

set joins [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set added [dict create VDD 0 VSS 0]
set unjoined 0
foreach side {south north} {
    set outer [ring_side VDD $side]
    set inner [ring_side VSS $side]
    set power_top1 [supply_boxes VDD $top1]
    foreach net {VDD VSS} {
        foreach strap [supply_boxes $net $top2] {
            lassign $strap x0 y0 x1 y1
            if {$x1 - $x0 > [dbu 50]} continue
            if {$side eq "south"} {
                set short [expr {$y1 < [lindex $outer 1] && $y1 >= [lindex $outer 1] - [dbu 3.0]}]
            } else {
                set short [expr {$y0 > [lindex $outer 3] && $y0 <= [lindex $outer 3] + [dbu 3.0]}]
            }
            if {!$short} continue
            if {$net eq "VDD"} {
                if {$side eq "south"} {
                    odb::dbSBox_create [dict get $joins VDD] $top2 $x0 $y1 $x1 [lindex $outer 3] STRIPE
                } else {
                    odb::dbSBox_create [dict get $joins VDD] $top2 $x0 [lindex $outer 1] $x1 $y0 STRIPE
                }
                dict incr added VDD
                continue
            }
            # A vss strap that lies over the pad strap is carried on into the pad. Otherwise the jumper
            # is moved along the row, up to 20 um, until it is clear of every TopMetal1 shape, because a
            # jumper beside a strap leaves a notch under the TopMetal1 space rule and its via cuts beside
            # the strap's own. The pads' vss bus on TopMetal1 runs the full length of the row.
            if {$side eq "south"} {
                set reach [list $y0 [lindex $inner 3]]
            } else {
                set reach [list [lindex $inner 1] $y1]
            }
            set carried 0
            foreach other [supply_boxes VSS $top1] {
                lassign $other a0 b0 a1 b1
                if {$b1 - $b0 < [$core dy] / 2 || $a0 < [$core xMin] || $a1 > [$core xMax]} continue
                if {$a1 <= $x0 || $a0 >= $x1} continue
                set extension [list $a0 [lindex $reach 0] $a1 [lindex $reach 1]]
                if {[overlaps $extension $power_top1 $spacing]} continue
                odb::dbSBox_create [dict get $joins VSS] $top1 {*}$extension STRIPE
                set carried 1
                break
            }
            if {$carried} {
                dict incr added VSS
                continue
            }
            set taken [concat $power_top1 [supply_boxes VSS $top1]]
            set middle [expr {($x0 + $x1) / 2}]
            set step [dbu 0.5]
            set jumper ""
            for {set shift 0} {$shift <= [dbu 20]} {incr shift $step} {
                foreach centre [list [expr {$middle - $shift}] [expr {$middle + $shift}]] {
                    set jumper_x0 [expr {$centre - $jumper_width / 2}]
                    set jumper_x1 [expr {$jumper_x0 + $jumper_width}]
                    set candidate [list $jumper_x0 [lindex $reach 0] $jumper_x1 [lindex $reach 1]]
                    if {![overlaps $candidate $taken $spacing]} {
                        set jumper $candidate
                        break
                    }
                }
                if {$jumper ne ""} break
            }
            if {$jumper eq ""} {
                incr unjoined
                continue
            }
            set centre [expr {([lindex $jumper 0] + [lindex $jumper 2]) / 2}]
            odb::dbSBox_create [dict get $joins VSS] $top1 {*}$jumper STRIPE
            odb::dbSBox_create [dict get $joins VSS] $ring_via $centre [expr {([lindex $inner 1] + [lindex $inner 3]) / 2}] STRIPE
            dict incr added VSS
        }
    }
}

# own straps of the vdd pads, on the part of their pin that the vss strap leaves free
set ground_top2 [supply_boxes VSS $top2]
set pad_straps 0
foreach name $power_pads {
    set pad [$block findInst $name]
    set box [$pad getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set side south
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }
    set ring [ring_side VDD $side]
    if {$side in {south north}} {
        set along [list [expr {[$box xMin] + [dbu 7.5]}] [expr {[$box xMax] - [dbu 7.5]}]]
    } else {
        set along [list [expr {[$box yMin] + [dbu 7.5]}] [expr {[$box yMax] - [dbu 7.5]}]]
    }
    set pin_start [dbu 141.5]
    switch $side {
        south { set across [list [expr {[$box yMin] + $pin_start}] [lindex $ring 3]] }
        north { set across [list [lindex $ring 1] [expr {[$box yMax] - $pin_start}]] }
        west { set across [list [expr {[$box xMin] + $pin_start}] [lindex $ring 2]] }
        east { set across [list [lindex $ring 0] [expr {[$box xMax] - $pin_start}]] }
    }

    # the widest stretch of the pin that no vss shape on TopMetal2 crosses, the pad's own vss strap and
    # the core straps that run out over the ring included
    lassign $across c0 c1
    set blocked {}
    foreach other $ground_top2 {
        lassign $other ox0 oy0 ox1 oy1
        if {$side in {south north}} {
            lassign [list $ox0 $ox1 $oy0 $oy1] o0 o1 p0 p1
        } else {
            lassign [list $oy0 $oy1 $ox0 $ox1] o0 o1 p0 p1
        }
        if {$p1 + $spacing <= $c0 || $p0 - $spacing >= $c1} continue
        lappend blocked [list [expr {$o0 - $spacing}] [expr {$o1 + $spacing}]]
    }
    lassign $along a0 a1
    set best [list $a0 $a0]
    set from $a0
    foreach cut [concat [lsort -integer -index 0 $blocked] [list [list $a1 $a1]]] {
        lassign $cut b0 b1
        set to [expr {min($b0, $a1)}]
        if {$to - $from > [lindex $best 1] - [lindex $best 0]} {
            set best [list $from $to]
        }
        set from [expr {max($from, $b1)}]
    }
    lassign $best a0 a1
    if {$a1 - $a0 < [dbu 10]} {
        error "vdd pad $name has no free stretch of 10 um for its strap"
    }

    # TopMetal2 wider than 30 um needs slits (Slt.c.TM2), so the strap keeps to 30 um at the middle of
    # its stretch
    set widest [dbu 30.0]
    if {$a1 - $a0 > $widest} {
        set a0 [expr {($a0 + $a1 - $widest) / 2 / [dbu 0.01] * [dbu 0.01]}]
        set a1 [expr {$a0 + $widest}]
    }
    if {$side in {south north}} {
        set strap [list $a0 $c0 $a1 $c1]
    } else {
        set strap [list $c0 $a0 $c1 $a1]
    }
    odb::dbSBox_create [dict get $joins VDD] $top2 {*}$strap STRIPE
    # the east and west ring sides are TopMetal1, so the strap lands on them through via arrays
    if {$side in {west east}} {
        set ring_x [expr {([lindex $ring 0] + [lindex $ring 2]) / 2}]
        for {set y [expr {$a0 + $jumper_width / 2}]} {$y + $jumper_width / 2 <= $a1} {incr y [expr {$jumper_width + $spacing}]} {
            odb::dbSBox_create [dict get $joins VDD] $ring_via $ring_x $y STRIPE
        }
    }
    incr pad_straps
}
puts "pad joins: [dict get $added VDD] vdd gaps closed, [dict get $added VSS] vss jumpers or carried straps, $unjoined vss pad straps left unjoined, $pad_straps vdd pad straps"

# rails at the ring
# The followpin rails run out to the ring so that no row is left unfed. A rail with a via stack both at
# the ring and under a strap joins the two through 0.44 um of Metal1 and carries part of the current that
# the ring exchanges with the first strap, so the ring stacks on the east and west sides are removed from
# every rail that also has a strap stack. Rails cut short by a macro before the first strap of their net
# keep their ring stack, which is their only feed.
set removed 0
set metal1 [$tech findLayer Metal1]
foreach net {VDD VSS} {
    set sides [list [ring_side $net west] [ring_side $net east]]
    set strap_feeds [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[$box getBlockVia] getBottomLayer] ne $metal1} continue
            lassign [$box getViaXY] x y
            if {![overlaps [list $x $y $x $y] $sides 0]} {
                dict lappend strap_feeds $y $x
            }
        }
    }
    set rails [supply_boxes $net $metal1]
    set doomed {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getRoutingLevel] > [$top1 getRoutingLevel]} continue
            lassign [$box getViaXY] x y
            if {![overlaps [list $x $y $x $y] $sides 0] || ![dict exists $strap_feeds $y]} continue
            foreach rail $rails {
                lassign $rail r0 s0 r1 s1
                if {$x < $r0 || $x > $r1 || $y < $s0 || $y > $s1} continue
                foreach feed [dict get $strap_feeds $y] {
                    if {$feed >= $r0 && $feed <= $r1} {
                        lappend doomed $box
                        break
                    }
                }
                break
            }
        }
    }
    set cut_points {}
    foreach box [lsort -unique $doomed] {
        lappend cut_points [$box getViaXY]
        odb::dbSBox_destroy $box
        incr removed
    }
    # and the small metal patches that pdngen left in those stacks
    set cut_points [lsort -unique $cut_points]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 2 || [$box getTechLayer] in [list $top1 $top2]} continue
            if {[$box getDX] > [dbu 10] || [$box getDY] > [dbu 10]} continue
            foreach point $cut_points {
                lassign $point x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "rail stacks removed at the ring: $removed"

write_db $build_dir/pdn.odb
stage_time pdn $start
