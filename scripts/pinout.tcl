source flow/common.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# a case file alters the database before the checks
if {[info exists ::env(PINOUT_CASE)]} {
    source $::env(PINOUT_CASE)
}

set kinds {
    sg13g2_IOPadIn      {input       pad}
    sg13g2_IOPadOut4mA  {{4 mA output} pad}
    sg13g2_IOPadOut16mA {{16 mA output} pad}
    sg13g2_IOPadVdd     {{core VDD}  vdd}
    sg13g2_IOPadVss     {{core VSS}  vss}
    sg13g2_IOPadIOVdd   {{I/O VDD}   iovdd}
    sg13g2_IOPadIOVss   {{I/O VSS}   iovss}
}
set sides {north east south west}

set misses 0
proc miss {message} {
    puts "MISS $message"
    incr ::misses
}

# pads with their side and net
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $kinds [$master getName]]} {
        miss "$name is a [$master getName], which is no known pad kind"
        continue
    }
    lassign [dict get $kinds [$master getName]] kind terminal
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # the side is the die edge nearest to the pad centre
    set reach [dict create \
        north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
    set side north
    foreach candidate $sides {
        if {[dict get $reach $candidate] < [dict get $reach $side]} {
            set side $candidate
        }
    }

    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        miss "$name has no net on its $terminal pin"
        continue
    }
    set net [[$iterm getNet] getName]
    set port ""
    if {$terminal eq "pad"} {
        foreach bterm [[$iterm getNet] getBTerms] {
            set port [$bterm getName]
        }
        if {$port eq ""} {
            miss "the pad pin of $name is on $net, which is no port"
        }
    }

    switch $side {
        north {set order [list 0 $x]}
        east  {set order [list 1 [expr {-$y}]]}
        south {set order [list 2 [expr {-$x}]]}
        west  {set order [list 3 $y]}
    }
    lappend pads [dict create name $name kind $kind side $side net $net port $port x $x y $y order $order]
}

# clockwise from the northwest corner
set pads [lsort -command {apply {{a b} {
    lassign [dict get $a order] side_a place_a
    lassign [dict get $b order] side_b place_b
    if {$side_a != $side_b} {return [expr {$side_a - $side_b}]}
    return [expr {$place_a < $place_b ? -1 : ($place_a > $place_b)}]
}}} $pads]

# counts
set count [dict create]
foreach side $sides {
    foreach {master entry} $kinds {
        dict set count $side [lindex $entry 0] 0
    }
}
set signal 0
set io_supply 0
foreach pad $pads {
    dict with pad {
        dict set count $side $kind [expr {[dict get $count $side $kind] + 1}]
        if {$port ne ""} {
            incr signal
        }
        if {[string match "I/O*" $kind]} {
            incr io_supply
        }
    }
}

# ring content
proc expect {what found wanted} {
    if {$found != $wanted} {
        miss "$what: $found, expected $wanted"
    }
}
expect "pads" [llength $pads] 64
expect "signal pads" $signal 40
expect "I/O supply pads" $io_supply 12
foreach kind {{core VDD} {core VSS}} {
    foreach side $sides wanted {2 1 2 1} {
        expect "$kind pads on the $side side" [dict get $count $side $kind] $wanted
    }
}

# every signal port has one pad
set served [dict create]
foreach pad $pads {
    if {[dict get $pad port] ne ""} {
        dict lappend served [dict get $pad port] [dict get $pad name]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    set holders [expr {[dict exists $served $port] ? [dict get $served $port] : {}}]
    if {[llength $holders] != 1} {
        miss "port $port is served by [llength $holders] pads ([join $holders {, }])"
    }
}

# port sides
set placement {
    west  {adc_i adc_q adc_clk}
    east  {fe_ctrl fe_status}
    south {spi_sck spi_cs_n spi_mosi spi_miso irq test_mode scan_en scan_in scan_out}
    north {core_clk rst_n}
}
dict for {wanted buses} $placement {
    foreach bus $buses {
        set matched 0
        foreach pad $pads {
            if {[regsub {\[\d+\]$} [dict get $pad port] {}] ne $bus} continue
            incr matched
            if {[dict get $pad side] ne $wanted} {
                miss "[dict get $pad port] is on the [dict get $pad side] side, expected $wanted"
            }
        }
        if {$matched == 0} {
            miss "no pad serves $bus"
        }
    }
}

# core_clk takes the north pad nearest the northeast corner
set last ""
foreach pad $pads {
    if {[dict get $pad side] eq "north"} {
        set last $pad
    }
}
if {$last eq ""} {
    miss "no pad on the north side"
} elseif {[dict get $last port] ne "core_clk"} {
    miss "the north pad nearest the northeast corner is [dict get $last name], expected the core_clk pad"
}

if {$misses} {
    puts "pinout check: FAIL, [expr {$misses == 1 ? {1 miss} : "$misses misses"}]"
    exit 1
}
puts "pinout check: PASS, [llength $pads] pads, $signal signal, $io_supply I/O supply"

# reStructuredText
proc table {columns rows} {
    set widths [lmap column $columns {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set format [join [lmap width $widths {format "%%-%ds" $width}] " "]
    set lines [list $rule [string trimright [format $format {*}$columns]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set rows {}
set number 0
foreach pad $pads {
    dict with pad {
        lappend rows [list [incr number] $side "``$name``" $kind "``$net``" \
            [format %.1f [um $x]] [format %.1f [um $y]]]
    }
}

set count_rows {}
set totals [lrepeat [expr {[llength $sides] + 1}] 0]
foreach {master entry} $kinds {
    set kind [lindex $entry 0]
    set row [list $kind]
    set sum 0
    foreach side $sides {
        lappend row [dict get $count $side $kind]
        incr sum [dict get $count $side $kind]
    }
    lappend row $sum
    lappend count_rows $row
    set totals [lmap total $totals value [lrange $row 1 end] {expr {$total + $value}}]
}
lappend count_rows [list all {*}$totals]

set title "Ingleton-RAR pinout"
set text [join [list \
    $title \
    [string repeat = [string length $title]] \
    "" \
    "This file is generated from the final database by ``scripts/pinout.tcl`` (``make pinout``)\
and must not be edited by hand." \
    "" \
    "Pads are numbered clockwise from the northwest corner: the north side from west to east,\
the east side from north to south, the south side from east to west and the west side from\
south to north. Corner and filler cells are left out. Coordinates are the pad cell centres\
in um, with the die origin at the southwest corner." \
    "" \
    [table {pad side instance cell net x y} $rows] \
    "" \
    "Pad count" \
    "---------" \
    "" \
    [table [list cell {*}$sides total] $count_rows] \
    ""] "\n"]

set output $build_dir/views/pinout.rst
if {[info exists ::env(PINOUT_OUT)]} {
    set output $::env(PINOUT_OUT)
}
file mkdir [file dirname $output]
set handle [open $output.new w]
puts -nonewline $handle $text
close $handle
file rename -force $output.new $output
puts "pinout: $output"
