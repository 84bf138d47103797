source flow/common.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(HOLD_CELLS_DB)]} {
    set database $::env(HOLD_CELLS_DB)
}
set stage_dir [file dirname $database]
set stages {cts route eco_round1 eco_round2 eco_antennas eco_scanhold eco_capturehold eco sram_clock}

# every input must be there before any figure is printed
foreach path [concat [list $database] [lmap stage $stages {string cat $stage_dir/$stage.odb}]] {
    if {![file readable $path]} {
        puts "FAIL missing database $path"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]

# a case file alters the database before the count
if {[info exists ::env(HOLD_CELLS_CASE)]} {
    source $::env(HOLD_CELLS_CASE)
}

# delay cells, by master and by name
set by_master 0
set by_name 0
set cells [dict create]
set spares 0
foreach inst [$block getInsts] {
    # a spare delay cell has its input tied and its output open until a change takes it into use
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        incr spares [string match sg13g2_dlygate* [[$inst getMaster] getName]]
        continue
    }
    set master_match [string match sg13g2_dlygate* [[$inst getMaster] getName]]
    set name_match [regexp {^hold\d+$} [$inst getName]]
    incr by_master $master_match
    incr by_name $name_match
    if {$master_match || $name_match} {
        dict set cells [$inst getName] $inst
    }
}
puts "delay cells by master (sg13g2_dlygate*): $by_master"
puts "delay cells by name (hold<n>): $by_name"
puts "delay cells by either rule: [dict size $cells]"
puts "spare delay cells, left out: $spares"
if {[dict size $cells] == 0} {
    puts "FAIL no delay cells in $database"
    exit 1
}

# stage that inserted each cell, the first stage database that holds its name
set first_stage [dict create]
foreach stage $stages {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $stage_dir/$stage.odb
    set stage_block [[$stage_db getChip] getBlock]
    dict for {name inst} $cells {
        if {![dict exists $first_stage $name] && [$stage_block findInst $name] ne "NULL"} {
            dict set first_stage $name $stage
        }
    }
    odb::dbDatabase_destroy $stage_db
}
dict for {name inst} $cells {
    if {![dict exists $first_stage $name]} {
        dict set first_stage $name final
    }
}

# port behind a pad instance
proc pad_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                return [$bterm getName]
            }
        }
    }
    return ""
}

proc is_pad {inst} {
    return [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# root of a register's clock: a clock port, or a test clock mux
set roots [dict create]
proc clock_root {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return none
    }
    set net [$clock_pin getNet]
    set visited {}
    while {![dict exists $::roots [$net getName]]} {
        lappend visited [$net getName]
        set driver [net_driver $net]
        if {$driver eq "" || [llength $visited] > 100} {
            set root none
            break
        }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {[is_pad $driver_inst]} {
            set root [pad_port $driver_inst]
            break
        }
        if {[string match sg13g2_mux2* $driver_master]} {
            set root mux
            break
        }
        set input [$driver_inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver_inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set root none
            break
        }
        set net [$input getNet]
    }
    if {[dict exists $::roots [$net getName]]} {
        set root [dict get $::roots [$net getName]]
    }
    foreach name $visited {
        dict set ::roots $name $root
    }
    return $root
}

# sinks of a cell, through the delay cells behind it
proc cell_sinks {inst} {
    set sinks {}
    set pending [list [$inst findITerm X]]
    while {[llength $pending] > 0} {
        set output [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $::cells [[$iterm getInst] getName]]} {
                lappend pending [[$iterm getInst] findITerm X]
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks $bterm
        }
    }
    return $sinks
}

# driver of the first delay cell in a chain
proc chain_source {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {![dict exists $::cells [[$driver getInst] getName]]} {
            return $driver
        }
        set inst [$driver getInst]
    }
}

# class of one sink, by rank: sram, scan shift, capture, port, other
# a cell with several sinks takes the lowest rank among them
proc sink_class {sink} {
    if {[string match *dbBTerm* $sink]} {
        return [list 4 "port: output"]
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    set pin [$sink getMTerm]
    set pin_name [$pin getName]
    if {[$master getName] in $::sram_masters} {
        regsub {^RM_IHPSG13_(\w+?)_c2_bm_bist$} [$master getName] {\1} kind
        regsub {\[\d+\]$} $pin_name {} bare
        regsub {^[AB]_} $bare {} function
        if {[string match BIST_* $function]} {
            set group bist
        } else {
            set group [dict get {ADDR address DIN data BM mask MEN enables WEN enables REN enables DLY delay} $function]
        }
        return [list 0 "sram $kind: $group"]
    }
    if {[is_pad $inst]} {
        set port [pad_port $inst]
        if {[string match scan_out* $port]} {
            return [list 1 "scan shift: scan_out"]
        }
        return [list 4 "port: output"]
    }
    if {[$master isSequential]} {
        if {$pin_name eq "SCD"} {
            return [list 1 "scan shift: scan data"]
        }
        if {$pin_name eq "SCE"} {
            return [list 1 "scan shift: scan enable"]
        }
        set root [clock_root $inst]
        if {$root eq "mux"} {
            return [list 2 "capture: test clock mux"]
        }
        if {$root in {adc_clk spi_sck}} {
            return [list 2 "capture: $root register"]
        }
        if {$root eq "none"} {
            return [list 5 "other: unclocked register"]
        }
        return [list 5 "other: $root register"]
    }
    return [list 5 "other: [$master getName]"]
}

# registers, srams and pads behind a logic gate, at most eight gates deep
proc logic_sinks {iterm} {
    set sinks {}
    set seen [dict create]
    set pending [list [list [$iterm getInst] 0]]
    while {[llength $pending] > 0 && [llength $sinks] < 200} {
        lassign [lindex $pending 0] inst depth
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$inst getName]] || $depth >= 8} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master isSequential] || [$master isBlock] || [is_pad [$load getInst]]} {
                    lappend sinks $load
                } else {
                    lappend pending [list [$load getInst] [expr {$depth + 1}]]
                }
            }
            foreach bterm [[$output getNet] getBTerms] {
                lappend sinks $bterm
            }
        }
    }
    return $sinks
}

# classes
set table [dict create]
set unclassified {}
set list_file ""
if {[info exists ::env(HOLD_CELLS_LIST)]} {
    set list_file [open $::env(HOLD_CELLS_LIST) w]
}
dict for {name inst} $cells {
    set sinks [cell_sinks $inst]
    if {[llength $sinks] == 0} {
        lappend unclassified $name
        continue
    }
    set best {9 none}
    foreach sink $sinks {
        set class [sink_class $sink]
        if {[lindex $class 0] < [lindex $best 0]} {
            set best $class
        }
    }

    # a cell whose sinks are all gates takes the class of the registers behind them
    set through_logic 0
    if {[string match "other: sg13g2_*" [lindex $best 1]] && ![string match "other: sg13g2_*dfr*" [lindex $best 1]]} {
        set best {9 none}
        foreach sink $sinks {
            if {[string match *dbBTerm* $sink]} {
                set candidates [list $sink]
            } else {
                set candidates [logic_sinks $sink]
            }
            foreach candidate $candidates {
                set class [sink_class $candidate]
                if {[lindex $class 0] < [lindex $best 0]} {
                    set best $class
                }
            }
        }
        set through_logic 1
    }
    set class [lindex $best 1]
    # an input pad ahead of the chain outranks the register behind it, because the input delay sets that hold
    if {[lindex $best 0] >= 2} {
        set source [chain_source $inst]
        if {$source ne "" && [is_pad [$source getInst]]} {
            regsub {\[\d+\]$} [pad_port [$source getInst]] {} port
            set class "port: input $port"
        }
    }
    if {$class eq "none"} {
        lappend unclassified $name
        continue
    }
    if {$through_logic} {
        append class " (through logic)"
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set stage [dict get $first_stage $name]
    dict set table $class $stage count [expr {[dict exists $table $class $stage count] ? [dict get $table $class $stage count] + 1 : 1}]
    dict set table $class $stage area [expr {[dict exists $table $class $stage area] ? [dict get $table $class $stage area] + $area : $area}]
    if {$list_file ne ""} {
        puts $list_file [list $name [$master getName] $stage $class [llength $sinks]]
    }
}
if {$list_file ne ""} {
    close $list_file
}

# table
set columns [concat $stages final]
set header [format "%-42s" class]
foreach stage $columns {
    append header [format " %12s" $stage]
}
append header [format " %8s %10s" cells um2]
puts $header
set column_count [dict create]
set column_area [dict create]
foreach class [lsort [dict keys $table]] {
    set line [format "%-42s" $class]
    set row_count 0
    set row_area 0.0
    foreach stage $columns {
        set count 0
        set area 0.0
        if {[dict exists $table $class $stage]} {
            set count [dict get $table $class $stage count]
            set area [dict get $table $class $stage area]
        }
        append line [format " %12s" [expr {$count ? "$count/[format %.0f $area]" : "."}]]
        incr row_count $count
        set row_area [expr {$row_area + $area}]
        dict incr column_count $stage $count
        dict set column_area $stage [expr {([dict exists $column_area $stage] ? [dict get $column_area $stage] : 0.0) + $area}]
    }
    append line [format " %8d %10.0f" $row_count $row_area]
    puts $line
}
set line [format "%-42s" total]
set total_count 0
set total_area 0.0
foreach stage $columns {
    set count [dict get $column_count $stage]
    set area [dict get $column_area $stage]
    append line [format " %12s" "$count/[format %.0f $area]"]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
append line [format " %8d %10.0f" $total_count $total_area]
puts $line
puts "entries are cells/um2"

# masters by stage
set masters [dict create]
dict for {name inst} $cells {
    dict incr masters "[[$inst getMaster] getName] [dict get $first_stage $name]"
}
foreach key [lsort [dict keys $masters]] {
    puts [format "master %-24s %-14s %5d" {*}$key [dict get $masters $key]]
}

if {[llength $unclassified] > 0} {
    puts "FAIL [llength $unclassified] delay cells reach no sink: [lrange $unclassified 0 9]"
    exit 1
}
if {$total_count != [dict size $cells]} {
    puts "FAIL table holds $total_count of [dict size $cells] delay cells"
    exit 1
}
puts "PASS [dict size $cells] delay cells classified"
