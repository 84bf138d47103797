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

proc read_constraints {} {
    read_sdc constraints/ingleton_rar.sdc
    source $::platform_dir/setRC.tcl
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
# 5 ns of setup. topmetal1's tracks lie 2.28 um apart, under its 1.64 um width plus 1.64 um spacing, so two
# neighbouring tracks can't both carry a wire; 0.3 leaves the 3.3 um pitch of the rules, and at 0 the
# detailed router was left with 500 spacing faults and shorts on it.
proc route_layers {} {
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set_global_routing_layer_adjustment Metal1 0.9
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    set_global_routing_layer_adjustment TopMetal1 0.3
}

proc stage_time {name start} {
    puts [format "stage %s: %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
}
