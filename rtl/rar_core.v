module rar_core #(
    parameter LANES = 4
) (
    input  wire       core_clk,
    input  wire       adc_clk,
    input  wire       spi_sck,
    input  wire       rst_n,
    input  wire [7:0] adc_i,
    input  wire [7:0] adc_q,
    output wire [6:0] fe_ctrl,
    output wire [1:0] fe_status,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    input  wire [1:0] test_mode,
    input  wire       scan_en,
    input  wire [1:0] scan_in,
    output wire [1:0] scan_out
);

    localparam SRAMS = LANES + 6;

    // modes
    // test_mode may only change while rst_n is asserted, so the decode is static
    wire scan_mode = test_mode == 2'b01;
    wire bist_mode = test_mode == 2'b10;

    // scan chain ends
    // stitching after placement puts each chain's flops between scan_in and this stage
    reg [1:0] scan_out_stage;

    always @(posedge core_clk) begin
        scan_out_stage <= scan_in;
    end

    assign scan_out = scan_out_stage;

    // test clock muxes and bist clock
    wire adc_clk_muxed;
    wire spi_clk_muxed;
    wire bist_clk;

    rar_clock_mux u_adc_clock_mux (
        .clk_functional(adc_clk),
        .clk_test      (core_clk),
        .select_test   (scan_mode),
        .clk_out       (adc_clk_muxed)
    );

    rar_clock_mux u_spi_clock_mux (
        .clk_functional(spi_sck),
        .clk_test      (core_clk),
        .select_test   (scan_mode),
        .clk_out       (spi_clk_muxed)
    );

    rar_clock_gate u_bist_clock_gate (
        .clk        (core_clk),
        .enable     (bist_mode),
        .test_enable(scan_en),
        .gated_clk  (bist_clk)
    );

    // resets
    wire chip_reset_n;
    wire adc_reset_n;
    wire soft_reset_n;
    wire capture_enable;
    wire capture_run;
    wire reset_write;
    wire [1:0] reset_data;

    rar_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .reset_n    (rst_n),
        .bypass     (scan_mode),
        .reset_n_out(chip_reset_n)
    );

    rar_reset_sync u_adc_reset_sync (
        .clk        (adc_clk_muxed),
        .reset_n    (rst_n),
        .bypass     (scan_mode),
        .reset_n_out(adc_reset_n)
    );

    rar_reset_ctrl u_reset_ctrl (
        .clk            (core_clk),
        .reset_n        (chip_reset_n),
        .reset_write    (reset_write),
        .reset_data     (reset_data),
        .core_reset_n   (soft_reset_n),
        .capture_reset_n(capture_enable)
    );

    // in scan the soft reset flop shifts with the chain, so the pad reset alone drives the core
    wire core_reset_n = chip_reset_n & (soft_reset_n | scan_mode);
    wire receiver_reset_n = core_reset_n & ~bist_mode;

    rar_sync #(
        .WIDTH(1)
    ) u_capture_sync (
        .clk    (adc_clk_muxed),
        .reset_n(adc_reset_n),
        .d      (capture_enable),
        .q      (capture_run)
    );

    // initialization pass
    reg [9:0] init_count;
    wire      init_busy = ~init_count[9];

    always @(posedge core_clk or negedge receiver_reset_n) begin
        if (!receiver_reset_n)
            init_count <= 10'd0;
        else if (init_busy)
            init_count <= init_count + 10'd1;
    end

    // memory bist
    wire             bist_valid;
    wire             bist_write;
    wire [8:0]       bist_address;
    wire             bist_data;
    wire [SRAMS-1:0] bist_fail;
    wire             bist_done;
    wire [SRAMS-1:0] bist_result;

    rar_mbist #(
        .SRAMS(SRAMS)
    ) u_mbist (
        .clk         (bist_clk),
        .reset_n     (chip_reset_n),
        .bist_mode   (bist_mode),
        .bist_valid  (bist_valid),
        .bist_write  (bist_write),
        .bist_address(bist_address),
        .bist_data   (bist_data),
        .fail        (bist_fail),
        .done        (bist_done),
        .result      (bist_result)
    );

    // sample capture
    wire        write_enable;
    wire        write_buffer;
    wire [7:0]  write_address;
    wire [15:0] write_data;
    wire        block_flag;
    wire        block_flag_sync;

    rar_sample_writer u_sample_writer (
        .adc_clk        (adc_clk_muxed),
        .reset_n        (adc_reset_n),
        .capture_reset_n(capture_run),
        .adc_i          (adc_i),
        .adc_q          (adc_q),
        .write_enable   (write_enable),
        .write_buffer   (write_buffer),
        .write_address  (write_address),
        .write_data     (write_data),
        .block_flag     (block_flag)
    );

    // the flag synchronizer sees rst_n only, so a core reset never makes a flag edge
    rar_sync #(
        .WIDTH(1)
    ) u_block_flag_sync (
        .clk    (core_clk),
        .reset_n(chip_reset_n),
        .d      (block_flag),
        .q      (block_flag_sync)
    );

    // sample buffers
    wire [1:0]  read_enable;
    wire [7:0]  read_address;
    wire [15:0] read_data0;
    wire [15:0] read_data1;

    rar_sram_2p_256x16 u_sample_buffer0 (
        .write_clk    (adc_clk_muxed),
        .write_enable (write_enable & ~write_buffer),
        .write_address(write_address),
        .write_data   (write_data),
        .read_clk     (core_clk),
        .read_enable  (read_enable[0]),
        .read_address (read_address),
        .read_data    (read_data0),
        .bist_clk     (bist_clk),
        .bist_mode    (bist_mode),
        .bist_reset_n (chip_reset_n),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[0])
    );

    rar_sram_2p_256x16 u_sample_buffer1 (
        .write_clk    (adc_clk_muxed),
        .write_enable (write_enable & write_buffer),
        .write_address(write_address),
        .write_data   (write_data),
        .read_clk     (core_clk),
        .read_enable  (read_enable[1]),
        .read_address (read_address),
        .read_data    (read_data1),
        .bist_clk     (bist_clk),
        .bist_mode    (bist_mode),
        .bist_reset_n (chip_reset_n),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[1])
    );

    // sample reader
    wire [11:0] frame_symbols;
    wire [11:0] grid_frame;
    wire        block_start;
    wire        read_start;
    wire        sample_valid;
    wire [7:0]  sample_i;
    wire [7:0]  sample_q;
    wire [5:0]  sample_slot;
    wire [7:0]  sample_index;
    wire [5:0]  sample_position;
    wire [11:0] sample_frame_symbol;
    wire [7:0]  block_index;
    wire        block_busy;
    wire        overrun_pulse;

    rar_sample_reader u_sample_reader (
        .clk                (core_clk),
        .reset_n            (receiver_reset_n),
        .block_flag_sync    (block_flag_sync),
        .init_busy          (init_busy),
        .frame_symbols      (grid_frame),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_data0         (read_data0),
        .read_data1         (read_data1),
        .block_start        (block_start),
        .read_start         (read_start),
        .sample_valid       (sample_valid),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .sample_slot        (sample_slot),
        .sample_index       (sample_index),
        .sample_position    (sample_position),
        .sample_frame_symbol(sample_frame_symbol),
        .block_index        (block_index),
        .block_busy         (block_busy),
        .overrun_pulse      (overrun_pulse)
    );

    // lanes
    wire [15:0]         fstep;
    wire [5:0]          tstep;
    wire [10:0]         bin_symbols;
    wire [15:0]         grid_fstep;
    wire [5:0]          grid_tstep;
    wire [10:0]         grid_bin;
    wire [31:0]         uw;
    wire [LANES*34-1:0] active_centres;
    wire [LANES-1:0]    lane_clear;
    wire                lane_keep_centre;
    wire [LANES-1:0]    result_valid;
    wire [LANES*6-1:0]  result_slot;
    wire [LANES-1:0]    result_bin;
    wire [LANES*6-1:0]  result_magnitude;
    wire [LANES-1:0]    lane_busy;
    wire [LANES-1:0]    state_writeback;
    wire                symbol_valid;
    wire [5:0]          symbol_slot;
    wire [13:0]         symbol_soft_i;
    wire [13:0]         symbol_soft_q;
    wire                symbol_correlated;
    wire [5:0]          symbol_magnitude;
    wire [1:0]          symbol_quadrant;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire        state_enable;
            wire        state_write;
            wire [5:0]  state_address;
            wire [63:0] state_wdata;
            wire [63:0] state_rdata;
            wire        lane_symbol_valid;
            wire [5:0]  lane_symbol_slot;
            wire [13:0] lane_symbol_soft_i;
            wire [13:0] lane_symbol_soft_q;
            wire        lane_symbol_correlated;
            wire [5:0]  lane_symbol_magnitude;
            wire [1:0]  lane_symbol_quadrant;

            rar_lane #(
                .LANE(lane)
            ) u_lane (
                .clk                (core_clk),
                .reset_n            (receiver_reset_n),
                .scan_en            (scan_en),
                .init_busy          (init_busy),
                .block_start        (read_start),
                .sample_valid       (sample_valid),
                .sample_i           (sample_i),
                .sample_q           (sample_q),
                .sample_slot        (sample_slot),
                .sample_index       (sample_index),
                .sample_position    (sample_position),
                .sample_frame_symbol(sample_frame_symbol),
                .block_index        (block_index),
                .centre_frequency   (active_centres[lane*34 +: 16]),
                .centre_timing      (active_centres[lane*34+16 +: 6]),
                .centre_window      (active_centres[lane*34+22 +: 12]),
                .clear_states       (lane_clear[lane]),
                .clear_keep_centre  (lane == 0 && lane_keep_centre),
                .fstep              (grid_fstep),
                .tstep              (grid_tstep),
                .frame_symbols      (grid_frame),
                .bin_symbols        (grid_bin),
                .uw                 (uw),
                .state_enable       (state_enable),
                .state_write        (state_write),
                .state_address      (state_address),
                .state_wdata        (state_wdata),
                .state_rdata        (state_rdata),
                .result_valid       (result_valid[lane]),
                .result_slot        (result_slot[lane*6 +: 6]),
                .result_bin         (result_bin[lane]),
                .result_magnitude   (result_magnitude[lane*6 +: 6]),
                .symbol_valid       (lane_symbol_valid),
                .symbol_slot        (lane_symbol_slot),
                .symbol_soft_i      (lane_symbol_soft_i),
                .symbol_soft_q      (lane_symbol_soft_q),
                .symbol_correlated  (lane_symbol_correlated),
                .symbol_magnitude   (lane_symbol_magnitude),
                .symbol_quadrant    (lane_symbol_quadrant),
                .busy               (lane_busy[lane])
            );

            rar_sram_1p_64x64 u_state (
                .clk         (core_clk),
                .enable      (state_enable),
                .write       (state_write),
                .address     (state_address),
                .wdata       (state_wdata),
                .rdata       (state_rdata),
                .bist_clk    (bist_clk),
                .bist_mode   (bist_mode),
                .bist_reset_n(chip_reset_n),
                .bist_valid  (bist_valid),
                .bist_write  (bist_write),
                .bist_address(bist_address),
                .bist_data   (bist_data),
                .bist_fail   (bist_fail[2 + lane])
            );

            assign state_writeback[lane] = state_enable & state_write & ~init_busy;

            // the locked slot always lies in lane 0
            if (lane == 0) begin : locked_lane
                assign symbol_valid = lane_symbol_valid;
                assign symbol_slot = lane_symbol_slot;
                assign symbol_soft_i = lane_symbol_soft_i;
                assign symbol_soft_q = lane_symbol_soft_q;
                assign symbol_correlated = lane_symbol_correlated;
                assign symbol_magnitude = lane_symbol_magnitude;
                assign symbol_quadrant = lane_symbol_quadrant;
            end
        end
    endgenerate

    // metric banks
    wire        active_bank;
    wire        combiner_enable;
    wire        combiner_write;
    wire [8:0]  combiner_address;
    wire [63:0] combiner_wdata;
    wire [63:0] combiner_mask;
    wire        combiner_idle;
    wire        walk_enable;
    wire        walk_write;
    wire [8:0]  walk_address;
    wire [63:0] walk_wdata;
    wire [63:0] walk_mask;
    wire [63:0] bank_rdata0;
    wire [63:0] bank_rdata1;
    reg  [1:0]  bank_select_pipe;

    // walk read data returns two cycles after its request, so its select follows the bank swap two cycles late
    always @(posedge core_clk or negedge receiver_reset_n) begin
        if (!receiver_reset_n)
            bank_select_pipe <= 2'b00;
        else
            bank_select_pipe <= {bank_select_pipe[0], active_bank};
    end

    wire [63:0] walk_rdata = bank_select_pipe[1] ? bank_rdata0 : bank_rdata1;

    rar_metric_combiner #(
        .LANES(LANES)
    ) u_metric_combiner (
        .clk             (core_clk),
        .reset_n         (receiver_reset_n),
        .init_busy       (init_busy),
        .result_valid    (result_valid),
        .result_slot     (result_slot),
        .result_bin      (result_bin),
        .result_magnitude(result_magnitude),
        .bank_enable     (combiner_enable),
        .bank_write      (combiner_write),
        .bank_address    (combiner_address),
        .bank_wdata      (combiner_wdata),
        .bank_mask       (combiner_mask),
        .active_bank     (active_bank),
        .bank_rdata0     (bank_rdata0),
        .bank_rdata1     (bank_rdata1),
        .idle            (combiner_idle)
    );

    rar_sram_1p_512x64 u_metric_bank0 (
        .clk         (core_clk),
        .enable      (active_bank ? walk_enable : combiner_enable),
        .write       (active_bank ? walk_write : combiner_write),
        .address     (active_bank ? walk_address : combiner_address),
        .wdata       (active_bank ? walk_wdata : combiner_wdata),
        .mask        (active_bank ? walk_mask : combiner_mask),
        .rdata       (bank_rdata0),
        .bist_clk    (bist_clk),
        .bist_mode   (bist_mode),
        .bist_reset_n(chip_reset_n),
        .bist_valid  (bist_valid),
        .bist_write  (bist_write),
        .bist_address(bist_address),
        .bist_data   (bist_data),
        .bist_fail   (bist_fail[LANES + 2])
    );

    rar_sram_1p_512x64 u_metric_bank1 (
        .clk         (core_clk),
        .enable      (active_bank ? combiner_enable : walk_enable),
        .write       (active_bank ? combiner_write : walk_write),
        .address     (active_bank ? combiner_address : walk_address),
        .wdata       (active_bank ? combiner_wdata : walk_wdata),
        .mask        (active_bank ? combiner_mask : walk_mask),
        .rdata       (bank_rdata1),
        .bist_clk    (bist_clk),
        .bist_mode   (bist_mode),
        .bist_reset_n(chip_reset_n),
        .bist_valid  (bist_valid),
        .bist_write  (bist_write),
        .bist_address(bist_address),
        .bist_data   (bist_data),
        .bist_fail   (bist_fail[LANES + 3])
    );

    // search scheduler
    wire [7:0]          dwell_blocks;
    wire [31:0]         centre_threshold;
    wire [31:0]         lock_threshold;
    wire [7:0]          lock_dwells;
    wire [LANES*34-1:0] search_centres;
    wire                uw_detect_pulse;
    wire                summing;
    wire                message_complete_pulse;
    wire                metric_read;
    wire [9:0]          metric_address;
    wire                metric_done;
    wire [31:0]         metric_data;
    wire                locked;
    wire [21:0]         lock_centre;
    wire [8*64-1:0]     candidates;
    wire                dwell_done_pulse;
    wire                lock_timeout_pulse;
    wire [7:0]          dwell_count;

    wire block_drained = ~block_busy & ~(|lane_busy) & combiner_idle;

    rar_scheduler #(
        .LANES(LANES)
    ) u_scheduler (
        .clk               (core_clk),
        .reset_n           (receiver_reset_n),
        .init_busy         (init_busy),
        .block_start       (block_start),
        .block_drained     (block_drained),
        .dwell_blocks      (dwell_blocks),
        .fstep             (fstep),
        .tstep             (tstep),
        .frame_symbols     (frame_symbols),
        .bin_symbols       (bin_symbols),
        .centre_threshold  (centre_threshold),
        .lock_threshold    (lock_threshold),
        .lock_dwells       (lock_dwells),
        .search_centres    (search_centres),
        .uw_detect         (uw_detect_pulse),
        .summing           (summing),
        .message_complete  (message_complete_pulse),
        .metric_read       (metric_read),
        .metric_address    (metric_address),
        .metric_done       (metric_done),
        .metric_data       (metric_data),
        .bank_enable       (walk_enable),
        .bank_write        (walk_write),
        .bank_address      (walk_address),
        .bank_wdata        (walk_wdata),
        .bank_mask         (walk_mask),
        .bank_rdata        (walk_rdata),
        .active_bank       (active_bank),
        .active_centres    (active_centres),
        .grid_fstep        (grid_fstep),
        .grid_tstep        (grid_tstep),
        .grid_frame        (grid_frame),
        .grid_bin          (grid_bin),
        .lane_clear        (lane_clear),
        .lane_keep_centre  (lane_keep_centre),
        .locked            (locked),
        .lock_centre       (lock_centre),
        .candidates        (candidates),
        .dwell_done_pulse  (dwell_done_pulse),
        .lock_timeout_pulse(lock_timeout_pulse),
        .dwell_count       (dwell_count)
    );

    // soft combiner and message buffers
    wire [5:0]  uw_threshold;
    wire [8:0]  msg_symbols;
    wire        message_swap;
    wire        message_read;
    wire [7:0]  message_address;
    wire        message_done;
    wire [31:0] message_data;
    wire [1:0]  buffer_enable;
    wire [1:0]  buffer_write;
    wire [7:0]  buffer_address;
    wire [31:0] buffer_wdata;
    wire [31:0] buffer_rdata0;
    wire [31:0] buffer_rdata1;
    wire [7:0]  repeats_active;
    wire [7:0]  repeats_readout;
    wire [8:0]  symbols_summed;

    rar_soft_combiner u_soft_combiner (
        .clk                   (core_clk),
        .reset_n               (receiver_reset_n),
        .init_busy             (init_busy),
        .symbol_valid          (symbol_valid),
        .symbol_slot           (symbol_slot),
        .symbol_soft_i         (symbol_soft_i),
        .symbol_soft_q         (symbol_soft_q),
        .symbol_correlated     (symbol_correlated),
        .symbol_magnitude      (symbol_magnitude),
        .symbol_quadrant       (symbol_quadrant),
        .locked                (locked),
        .uw_threshold          (uw_threshold),
        .msg_symbols           (msg_symbols),
        .swap_request          (message_swap),
        .message_read          (message_read),
        .message_address       (message_address),
        .message_done          (message_done),
        .message_data          (message_data),
        .buffer_enable         (buffer_enable),
        .buffer_write          (buffer_write),
        .buffer_address        (buffer_address),
        .buffer_wdata          (buffer_wdata),
        .buffer_rdata0         (buffer_rdata0),
        .buffer_rdata1         (buffer_rdata1),
        .uw_detect_pulse       (uw_detect_pulse),
        .message_complete_pulse(message_complete_pulse),
        .summing               (summing),
        .repeats_active        (repeats_active),
        .repeats_readout       (repeats_readout),
        .symbols_summed        (symbols_summed)
    );

    rar_sram_1p_256x32 u_message_buffer0 (
        .clk         (core_clk),
        .enable      (buffer_enable[0]),
        .write       (buffer_write[0]),
        .address     (buffer_address),
        .wdata       (buffer_wdata),
        .rdata       (buffer_rdata0),
        .bist_clk    (bist_clk),
        .bist_mode   (bist_mode),
        .bist_reset_n(chip_reset_n),
        .bist_valid  (bist_valid),
        .bist_write  (bist_write),
        .bist_address(bist_address),
        .bist_data   (bist_data),
        .bist_fail   (bist_fail[LANES + 4])
    );

    rar_sram_1p_256x32 u_message_buffer1 (
        .clk         (core_clk),
        .enable      (buffer_enable[1]),
        .write       (buffer_write[1]),
        .address     (buffer_address),
        .wdata       (buffer_wdata),
        .rdata       (buffer_rdata1),
        .bist_clk    (bist_clk),
        .bist_mode   (bist_mode),
        .bist_reset_n(chip_reset_n),
        .bist_valid  (bist_valid),
        .bist_write  (bist_write),
        .bist_address(bist_address),
        .bist_data   (bist_data),
        .bist_fail   (bist_fail[LANES + 5])
    );

    // block statistics
    wire [14:0] block_span;
    wire [9:0]  slot_updates;
    wire [15:0] blocks_processed;
    wire [15:0] blocks_delivered;

    rar_block_monitor #(
        .LANES(LANES)
    ) u_block_monitor (
        .clk             (core_clk),
        .reset_n         (receiver_reset_n),
        .block_start     (block_start),
        .overrun_pulse   (overrun_pulse),
        .lane_busy       (lane_busy),
        .state_writeback (state_writeback),
        .block_span      (block_span),
        .slot_updates    (slot_updates),
        .blocks_processed(blocks_processed),
        .blocks_delivered(blocks_delivered)
    );

    // spi and registers
    wire        request_toggle;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire [31:0] register_read_data;
    wire [6:0]  fe_ctrl_core;
    wire        fe_update_toggle;

    // the frame reset of spi_cs_n is held off in scan so that the shift flops stay controllable
    rar_spi_slave u_spi_slave (
        .spi_clk        (spi_clk_muxed),
        .reset_n        (rst_n),
        .spi_cs_n       (spi_cs_n & ~scan_mode),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .request_toggle (request_toggle),
        .request_write  (request_write),
        .request_address(request_address),
        .request_data   (request_data),
        .read_data      (register_read_data)
    );

    rar_regfile #(
        .LANES(LANES)
    ) u_regfile (
        .clk                   (core_clk),
        .reset_n               (core_reset_n),
        .chip_reset_n          (chip_reset_n),
        .request_toggle        (request_toggle),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_data          (request_data),
        .read_data             (register_read_data),
        .reset_write           (reset_write),
        .reset_data            (reset_data),
        .capture_reset_n       (capture_enable),
        .dwell_blocks          (dwell_blocks),
        .fstep                 (fstep),
        .tstep                 (tstep),
        .frame_symbols         (frame_symbols),
        .bin_symbols           (bin_symbols),
        .uw                    (uw),
        .uw_threshold          (uw_threshold),
        .centre_threshold      (centre_threshold),
        .lock_threshold        (lock_threshold),
        .msg_symbols           (msg_symbols),
        .lock_dwells           (lock_dwells),
        .fe_ctrl_core          (fe_ctrl_core),
        .fe_update_toggle      (fe_update_toggle),
        .search_centres        (search_centres),
        .message_swap          (message_swap),
        .init_busy             (init_busy),
        .locked                (locked),
        .lock_centre           (lock_centre),
        .active_bank           (active_bank),
        .summing               (summing),
        .dwell_count           (dwell_count),
        .repeats_active        (repeats_active),
        .repeats_readout       (repeats_readout),
        .symbols_summed        (symbols_summed),
        .bist_mode             (bist_mode),
        .bist_done             (bist_done),
        .bist_result           (bist_result),
        .block_span            (block_span),
        .slot_updates          (slot_updates),
        .blocks_processed      (blocks_processed),
        .blocks_delivered      (blocks_delivered),
        .candidates            (candidates),
        .active_centres        (active_centres),
        .dwell_done_pulse      (dwell_done_pulse),
        .uw_detect_pulse       (uw_detect_pulse),
        .message_complete_pulse(message_complete_pulse),
        .overrun_pulse         (overrun_pulse),
        .lock_timeout_pulse    (lock_timeout_pulse),
        .irq                   (irq),
        .metric_read           (metric_read),
        .metric_address        (metric_address),
        .metric_done           (metric_done),
        .metric_data           (metric_data),
        .message_read          (message_read),
        .message_address       (message_address),
        .message_done          (message_done),
        .message_data          (message_data)
    );

    // front-end outputs
    rar_fe_ctrl u_fe_ctrl (
        .adc_clk         (adc_clk_muxed),
        .reset_n         (adc_reset_n),
        .fe_ctrl_core    (fe_ctrl_core),
        .fe_update_toggle(fe_update_toggle),
        .locked_core     (locked),
        .init_done_core  (~init_busy),
        .fe_ctrl         (fe_ctrl),
        .fe_status       (fe_status)
    );

endmodule
