source flow/common.tcl
set start [clock seconds]

read_db $synth_dir/1_synth.odb
read_corners
set block [ord::get_db_block]

# abc buffers and tie cells
remove_buffers
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# die and core, at LANES 4
# srams, um2: 2 x 419.95 x 136.97 + 4 x 784.48 x 64.36 + 2 x 784.48 x 191.34 + 2 x 416.64 x 118.78 = 716,179
# cells, um2: 594,699 measured after buffer removal (plan 500,000)
# scan flops, um2: 81,213 to come, with 10 flops left plain
# core width, um: 2 x 784.48 + 3 x 40 channels = 1,689
# core height at 53%, um: (716,179 + 594,699 + 81,213) / 0.53 / 1,689 = 1,555, or 412 rows
# core height for 19 west pads, um: 19 x (80 + 1 filler) + 2 x 180 corners + 2 x 140 - 2 x 340 = 1,499
# core offset, um: 70 seal ring + 70 bond pad + 180 pad + 20 core ring = 340, on the site and row grid
# die, um: 2,370 x 2,238, aspect 1.06
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set sram_width 0.0
set plain [plain_flops]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master getName] in $sram_masters} {
        set macro_area [expr {$macro_area + $area}]
        set sram_width [expr {max($sram_width, [um [$master getWidth]])}]
    } elseif {![$master isPad] && [$master getType] ne "COVER"} {
        set cell_area [expr {$cell_area + $area}]
        set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_dfrbpq} [$master getName] sg13g2_sdfrbpq]]
        if {$scan_master ne "NULL" && $scan_master ne $master && $inst ni $plain} {
            set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
        }
    }
}
set utilization [expr {[setting CORE_UTILIZATION] / 100.0}]
set channel [setting MACRO_CHANNEL]
set core_offset [expr {[setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE] + [setting IO_LENGTH] + 20.0}]
set site_width 0.48
set row_height 3.78

# pad rows, each listed from its south or west end, with core_clk at the east end of the north row
proc bus {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set pad_rows [dict create \
    IO_WEST [concat [bus adc_q 7] vdd_west_0 adc_clk vss_west_0 [bus adc_i 7]] \
    IO_NORTH {iovdd_north_0 vdd_north_0 vss_north_0 iovss_north_0 rst_n
        iovdd_north_1 vdd_north_1 vss_north_1 iovss_north_1 core_clk} \
    IO_EAST [concat iovdd_east_0 iovss_east_0 [bus fe_status 1] vdd_east_0 [bus fe_ctrl 6] vss_east_0 \
        iovdd_east_1 iovss_east_1] \
    IO_SOUTH [concat iovdd_south_0 iovss_south_0 spi_sck spi_cs_n spi_mosi spi_miso vdd_south_0 vss_south_0 \
        irq {test_mode[1]} {test_mode[0]} scan_en vdd_south_1 vss_south_1 {scan_in[1]} {scan_in[0]} \
        {scan_out[1]} {scan_out[0]} iovdd_south_1 iovss_south_1]]
set pad_width [um [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set pad_gap 1.0
set pad_row_depth [expr {[setting IO_LENGTH] + [setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE]}]
proc row_span {rows} {
    set longest 0
    foreach row $rows {
        set longest [expr {max($longest, [llength [dict get $::pad_rows $row]])}]
    }
    return [expr {$longest * ($::pad_width + $::pad_gap) + 2 * $::pad_row_depth - 2 * $::core_offset}]
}

set core_width [expr {max(2 * $sram_width + 3 * $channel, [row_span {IO_NORTH IO_SOUTH}])}]
set core_height [expr {($macro_area + $cell_area + $scan_area) / $utilization / $core_width}]
set core_height [expr {max($core_height, [row_span {IO_WEST IO_EAST}])}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# the floorplan snaps the core's corner up to the site and row grid, so the offsets start on it
set core_x [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y [expr {ceil($core_offset / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "srams %.0f um2, cells %.0f um2, scan flops %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, aspect %.3f" \
    $macro_area $cell_area $scan_area $core_width $core_height $die_width $die_height $aspect]
if {$aspect > [setting CORE_ASPECT_LIMIT]} {
    error "die aspect $aspect is above [setting CORE_ASPECT_LIMIT]"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height [setting IO_LENGTH]
make_fake_io_site -name IOLibCSite -width [setting IO_LENGTH] -height [setting IO_LENGTH]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {[setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE]}]

# the signal pad of a port is the pad whose pad pin is on the port's net
proc signal_pad {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $port"
}

# pads spread evenly along a row, listed from its start, so every pad has at least a 1 um filler beside it
# place_pad takes the pad's lower or left edge in die coordinates
proc place_row {row length names} {
    set span [expr {$length - 2 * [setting IO_LENGTH]}]
    set pitch [expr {$span / [llength $names]}]
    set position [expr {$::pad_row_depth + ($pitch - $::pad_width) / 2.0}]
    foreach name $names {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            set name [signal_pad $name]
        }
        place_pad -row $row -location [expr {floor($position)}] $name
        set position [expr {$position + $pitch}]
    }
}

set row_length_x [expr {$die_width - 2 * ([setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE])}]
set row_length_y [expr {$die_height - 2 * ([setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE])}]

foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
    set length [expr {$row in {IO_WEST IO_EAST} ? $row_length_y : $row_length_x}]
    place_row $row $length [dict get $pad_rows $row]
}

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-1.0 * [setting IO_BONDPAD_SIZE]}]]
place_io_terminals [get_pins -of_objects $pads -filter "name == pad"]
remove_io_rows
global_connect

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {100.0 * ($macro_area + $cell_area + $scan_area) / $core_area}]
puts [format "utilization %.2f%% before scan, %.2f%% after, core %.2f x %.2f um in %d rows" \
    [expr {100.0 * ($macro_area + $cell_area) / $core_area}] $starting [um [$core dx]] [um [$core dy]] \
    [llength [$block getRows]]]
if {abs([um [$core dx]] - $core_width) > 0.001 || abs([um [$core dy]] - $core_height) > 0.001} {
    error "the core came out [um [$core dx]] x [um [$core dy]] um against $core_width x $core_height um"
}
write_db $build_dir/floorplan.odb
stage_time floorplan $start
