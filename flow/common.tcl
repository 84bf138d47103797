set synth_dir build/flow/results/ihp-sg13g2/ingleton_rar/base
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# settings shared with synthesis
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*([-\w.]+)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

proc setting {name} {
    return [dict get $::settings $name]
}

proc read_corners {} {
    define_corners slow fast
    foreach lib [list $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $::io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] {
        read_liberty -corner slow $lib
    }
    foreach lib [list $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $::io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib] {
        read_liberty -corner fast $lib
    }
    foreach master $::sram_masters {
        read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

# wire estimates
# the platform's layer values were fitted to other designs. on this one they put Metal5 at half the capacitance
# that the sign-off extraction gives and the lower layers at up to twice its resistance, so the route stage
# repaired long Metal4 and Metal5 nets against too little load, and the tree stage timed the long clock nets
# too slow. the values below were fitted to the slow-corner extraction of route-6 (make layer-rc), in kilohm and
# pF per um; the clock and signal values are those of the layer mix of the routed clock and signal nets.
# slow and fast scale the capacitance by 1.12 and 0.88 as sign-off does, and the vias keep the platform's values.
set layer_values {
    Metal1    8.006e-4 1.095e-4
    Metal2    1.422e-3 1.533e-4
    Metal3    8.610e-4 1.705e-4
    Metal4    7.209e-4 1.712e-4
    Metal5    6.240e-4 1.864e-4
    TopMetal1 3.264e-4 1.126e-4
}
set clock_wire {9.848e-4 1.657e-4}
set signal_wire {9.252e-4 1.673e-4}

proc read_constraints {} {
    read_sdc constraints/ingleton_rar.sdc
    source $::platform_dir/setRC.tcl
    foreach {corner factor} {nominal 1.0 slow 1.12 fast 0.88} {
        set scope {}
        if {$corner ne "nominal"} {
            if {[sta::find_scene $corner] eq "NULL"} continue
            set scope [list -corner $corner]
        }
        foreach {layer resistance capacitance} $::layer_values {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$scope
        }
        lassign $::clock_wire resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$scope
        lassign $::signal_wire resistance capacitance
        set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$scope
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the twelve srams, found by master
proc find_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} {
            lappend found $inst
        }
    }
    return $found
}

# flops that scan leaves plain: synchronizer first stages and the registers behind scan_out
proc plain_flops {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match {*sync.stage1*} [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    foreach port {scan_out[0] scan_out[1]} {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set core_side [[$iterm getInst] findITerm c2p]
            if {$core_side eq "NULL"} continue
            foreach driver [[$core_side getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend found [$driver getInst]
                }
            }
        }
    }
    return $found
}

# routing layers
# metal1 carries the rails and nearly every pin, so it is kept almost empty of signal wires. metal2 and
# metal3 take the pin access and are derated for the detailed router. at 0.65 and 0.5 on them and 0.15 above,
# global routing detoured nets around the sram strips by up to five times their bounding box, which cost
# 5 ns of setup. topmetal1's tracks lie 2.28 um apart, under its 1.64 um width plus 1.64 um spacing, so a
# wire takes two tracks and 0.5 is its real capacity. at 0 the detailed router was left with 500 spacing
# faults and shorts on it, and at 0.3 the global route still planned two wires in a 7.2 um cell over the
# state srams, where one short stayed in release-12.
proc route_layers {} {
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set_global_routing_layer_adjustment Metal1 0.9
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    set_global_routing_layer_adjustment TopMetal1 0.5
}

# pin locations, centres and halves of a pin group
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# a group is halved along its longer extent until each part holds eight pins at most, the kit's fanout limit
proc halves {pins} {
    if {[llength $pins] <= 8} {
        return [list $pins]
    }
    set xs [lmap iterm $pins {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $pins {lindex [pin_location $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -index 1 [lmap iterm $pins {list $iterm [lindex [pin_location $iterm] $axis]}]]
    set middle [expr {[llength $order] / 2}]
    return [concat [halves [lmap pair [lrange $order 0 [expr {$middle - 1}]] {lindex $pair 0}]] \
                   [halves [lmap pair [lrange $order $middle end] {lindex $pair 0}]]]
}

# antenna repair
# the reset tree nets are kept from the repairs, and a diode can't join such a net, so the mark is lifted
# while the diodes are placed
proc repair_antennas_kept {args} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    repair_antennas {*}$args
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

# pins and placement of every net, to find the nets that a repair changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc stage_time {name start} {
    puts [format "stage %s: %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
}
