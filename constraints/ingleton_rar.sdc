if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# scan shift and scan capture run on the tester clock
set tester_mode [expr {$mode in {scan capture}}]

# core clock
set core_period [expr {$tester_mode ? 40.0 : 8.333}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# sample and spi clocks
# in scan and capture the test clock muxes hand both domains to core_clk, so these clocks are not created there
if {!$tester_mode} {
    create_clock -name adc_clk -period 666.667 [get_ports adc_clk]
    create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# mode selection
# test_mode and scan_en are static in every mode, so each mode holds them at its own code.
# func is timed with test_mode 00 because 11 decodes to the same internal selects.
switch $mode {
    scan {
        set_case_analysis 1 [get_ports {test_mode[0]}]
        set_case_analysis 0 [get_ports {test_mode[1]}]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports {test_mode[0]}]
        set_case_analysis 0 [get_ports {test_mode[1]}]
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        set_case_analysis 0 [get_ports {test_mode[0]}]
        set_case_analysis 1 [get_ports {test_mode[1]}]
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
        # placement and repair time func and bist together: test_mode[1] stays free, so the bist collars are repaired too
        set_case_analysis 0 [get_ports {test_mode[0]}]
        set_case_analysis 0 [get_ports scan_en]
    }
    default {
        set_case_analysis 0 [get_ports {test_mode[0]}]
        set_case_analysis 0 [get_ports {test_mode[1]}]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# port budgets
# every budget counts from the clock edge at its own pad, the reference that the board and the tester see.
# a reference pin at the mean register arrival would shift each window by the tree latency (about 1.9 ns),
# which the pad-edge budgets of the sign-off check do not allow. the latency is paid by hold repair instead.
if {$tester_mode} {
    # scan shift and capture
    # the tester drives every data input and strobes every output on the test clock. an input changes at the
    # tester's 16 ns drive edge, and the 4 ns minimum leaves 12 ns of that for the tester's edge placement and
    # the board. at a 0 ns minimum the adc capture registers, which shift clocks through the core_clk tree and
    # the test clock mux, held about 1.3 ns of delay cells a bit at the fast corner.
    set tester {-clock core_clk}
    set shift_inputs [get_ports {scan_in[*] adc_i[*] adc_q[*] spi_cs_n spi_mosi}]
    set shift_outputs [get_ports {scan_out[*] irq fe_ctrl[*] fe_status[*] spi_miso}]
    set_input_delay {*}$tester -max 16.0 $shift_inputs
    set_input_delay {*}$tester -min 4.0 $shift_inputs
    set_output_delay {*}$tester -max 16.0 $shift_outputs
    set_output_delay {*}$tester -min 0.0 $shift_outputs
} else {
    # adc bus
    set adc {-clock adc_clk}
    set_input_delay {*}$adc -max 270.0 [get_ports {adc_i[*] adc_q[*]}]
    set_input_delay {*}$adc -min 0.0 [get_ports {adc_i[*] adc_q[*]}]

    # front-end control and status
    set_output_delay {*}$adc -max 300.0 [get_ports {fe_ctrl[*] fe_status[*]}]
    set_output_delay {*}$adc -min 0.0 [get_ports {fe_ctrl[*] fe_status[*]}]

    # spi, mode 0
    # the host launches mosi and cs_n on the falling edge, and miso leaves a full period before the rising edge that samples it
    set spi {-clock spi_sck}
    set_input_delay {*}$spi -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
    set_input_delay {*}$spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay {*}$spi -max 25.0 [get_ports spi_miso]
    set_output_delay {*}$spi -min 0.0 [get_ports spi_miso]

    # scan ports outside shift
    set tester {-clock core_clk}
    set_input_delay {*}$tester -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
    set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
    # scan_out is strobed only in shift, so outside it the port just has to settle within the period.
    # a 40% strobe budget would not hold against the pad edge, because tree, flop and 5 pF pad take about 7 ns at slow
    set_output_delay {*}$tester -max 0.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

    # interrupt
    # irq is a level that the host polls, so its delay is bounded to one core period instead of a clocked budget
    set_max_delay -ignore_clock_latency $core_period -to [get_ports irq]
    # the host never samples irq on an edge, so no hold relation exists
    set_false_path -hold -to [get_ports irq]

    # clock domain crossings
    # every crossing passes a two-stage synchronizer or a handshake that holds its data, so each is bounded to the faster period
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks adc_clk] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks adc_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sck] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks spi_sck]
    # the synchronizers and the held handshake data make hold between unrelated clocks meaningless
    set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
    set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
}

# chip reset
# rst_n is asserted asynchronously and released through the reset synchronizers, so one core period bounds its spread
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# release is synchronized, so the raw pad has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
