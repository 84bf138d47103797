module rar_lane #(
    // verilator lint_off UNUSEDPARAM
    parameter LANE = 0
    // verilator lint_on UNUSEDPARAM
) (
    input             clk,
    input             reset_n,
    input             scan_en,
    input             init_busy,
    input             block_start,
    input             sample_valid,
    input       [7:0] sample_i,
    input       [7:0] sample_q,
    input       [5:0] sample_slot,
    input       [7:0] sample_index,
    input       [5:0] sample_position,
    input      [11:0] sample_frame_symbol,
    input       [7:0] block_index,
    input      [15:0] centre_frequency,
    input       [5:0] centre_timing,
    input      [11:0] centre_window,
    input             clear_states,
    input             clear_keep_centre,
    input      [15:0] fstep,
    input       [5:0] tstep,
    input      [11:0] frame_symbols,
    input      [10:0] bin_symbols,
    input      [31:0] uw,
    output reg        state_enable,
    output reg        state_write,
    output reg  [5:0] state_address,
    output reg [63:0] state_wdata,
    input      [63:0] state_rdata,
    output reg        result_valid,
    output      [5:0] result_slot,
    output reg        result_bin,
    output      [5:0] result_magnitude,
    output reg        symbol_valid,
    output reg  [5:0] symbol_slot,
    output reg [13:0] symbol_soft_i,
    output reg [13:0] symbol_soft_q,
    output reg        symbol_correlated,
    output reg  [5:0] symbol_magnitude,
    output reg  [1:0] symbol_quadrant,
    output reg        busy
);

    wire        lane_clk;

    reg   [5:0] plan_slot;
    reg  [15:0] frequency_offset;
    reg   [9:0] timing_sum;
    reg  [15:0] next_frequency;
    reg   [5:0] next_dump_position;
    reg   [5:0] dump_position;
    reg         started;
    reg         clear_block;
    reg         keep_centre;
    reg   [5:0] start_slot;
    reg   [6:0] init_count;
    reg   [7:1] first_pipe;
    reg   [9:1] last_pipe;
    reg   [5:1] dump_pipe;
    reg  [12:0] window_difference;
    reg  [11:0] window_offset;
    reg   [9:3] in_window_pipe;
    reg   [9:3] bin_pipe;
    reg  [13:0] soft_i_8;
    reg  [13:0] soft_q_8;
    reg  [13:0] soft_i_9;
    reg  [13:0] soft_q_9;
    reg   [5:0] writeback_slot;
    reg         closing;

    wire  [7:0] rotated_i;
    wire  [7:0] rotated_q;
    wire        dumped;
    wire [13:0] symbol_i;
    wire [13:0] symbol_q;
    wire [13:0] final_i;
    wire [13:0] final_q;
    wire        hard_valid;
    wire  [1:0] hard_symbol;
    wire [13:0] soft_i;
    wire [13:0] soft_q;
    wire  [1:0] final_quadrant;
    wire        correlation_valid;
    wire        correlated;
    wire  [5:0] magnitude;
    wire  [1:0] quadrant;
    wire [29:0] final_history;
    wire  [3:0] final_count;

    // slot hypothesis
    wire signed  [2:0] frequency_count = {~plan_slot[5], plan_slot[4:3]};
    wire signed  [2:0] timing_count = {~plan_slot[2], plan_slot[1:0]};
    wire signed [15:0] frequency_product = frequency_count * $signed(fstep);
    wire signed  [9:0] timing_product = timing_count * $signed({4'd0, tstep});
    wire         [6:0] timing_fold = {1'b0, timing_sum[9:6], 2'b00} + {1'b0, timing_sum[5:0]};

    // sample tags
    wire        sample_first = sample_valid & (sample_index == 8'd0);
    wire        sample_last = sample_valid & (sample_index == 8'd255);
    wire  [5:0] slot_dump_position = sample_first ? next_dump_position : dump_position;
    wire        sample_dump = sample_valid & (sample_position == slot_dump_position);
    wire        prefetch = sample_valid & (sample_index == 8'd15) & (sample_slot != 6'd63);

    // slot 36 has no offset, and a clear that keeps the centre spares it
    wire        slot_cleared = clear_block & ~(keep_centre & (start_slot == 6'd36));
    wire [63:0] start_word = slot_cleared ? 64'd0 : state_rdata;

    rar_clock_gate lane_gate (
        .clk        (clk),
        .enable     (busy | block_start | init_busy),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n)
            plan_slot <= 6'd0;
        else if (block_start)
            plan_slot <= 6'd0;
        else if (sample_first)
            plan_slot <= sample_slot + 6'd1;
    end

    // 64 a + b is 4 a + b modulo 60
    always @(posedge lane_clk) begin
        frequency_offset <= frequency_product;
        timing_sum <= {4'd0, centre_timing} + timing_product + 10'd359;
        next_frequency <= centre_frequency + frequency_offset;
        next_dump_position <= (timing_fold >= 7'd60) ? timing_fold[5:0] - 6'd60 : timing_fold[5:0];
        if (sample_first) begin
            dump_position <= next_dump_position;
            start_slot <= sample_slot;
        end
    end

    // block control
    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
            started <= 1'b0;
            clear_block <= 1'b0;
            keep_centre <= 1'b0;
            busy <= 1'b0;
            closing <= 1'b0;
        end else begin
            started <= block_start;
            if (started) begin
                clear_block <= clear_states;
                keep_centre <= clear_keep_centre;
            end
            closing <= last_pipe[9] & (writeback_slot == 6'd63);
            if (block_start)
                busy <= 1'b1;
            else if (closing)
                busy <= 1'b0;
        end
    end

    // tag pipeline
    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
            first_pipe <= 7'd0;
            last_pipe <= 9'd0;
            dump_pipe <= 5'd0;
            writeback_slot <= 6'd0;
        end else begin
            first_pipe <= {first_pipe[6:1], sample_first};
            last_pipe <= {last_pipe[8:1], sample_last};
            dump_pipe <= {dump_pipe[4:1], sample_dump};
            if (last_pipe[9])
                writeback_slot <= writeback_slot + 6'd1;
        end
    end

    // frame window
    always @(posedge lane_clk) begin
        window_difference <= {1'b0, sample_frame_symbol} - {1'b0, centre_window};
        if (window_difference[12])
            window_offset <= window_difference[11:0] + frame_symbols;
        else
            window_offset <= window_difference[11:0];
        in_window_pipe <= {in_window_pipe[8:3], window_offset < {bin_symbols, 1'b0}};
        bin_pipe <= {bin_pipe[8:3], window_offset >= {1'b0, bin_symbols}};
    end

    rar_rotator rotator (
        .clk         (lane_clk),
        .sample_first(sample_first),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .block_index (block_index),
        .frequency   (next_frequency),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q)
    );

    rar_integrate_dump integrate (
        .clk         (lane_clk),
        .reset_n     (reset_n),
        .slot_first  (first_pipe[5]),
        .slot_last   (last_pipe[5]),
        .dump        (dump_pipe[5]),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q),
        .start_i     (start_word[13:0]),
        .start_q     (start_word[27:14]),
        .symbol_valid(dumped),
        .symbol_i    (symbol_i),
        .symbol_q    (symbol_q),
        .final_i     (final_i),
        .final_q     (final_q)
    );

    rar_dqpsk_detect detect (
        .clk           (lane_clk),
        .reset_n       (reset_n),
        .slot_first    (first_pipe[6]),
        .slot_last     (last_pipe[6]),
        .symbol_valid  (dumped),
        .symbol_i      (symbol_i),
        .symbol_q      (symbol_q),
        .start_quadrant(start_word[29:28]),
        .hard_valid    (hard_valid),
        .hard_symbol   (hard_symbol),
        .soft_i        (soft_i),
        .soft_q        (soft_q),
        .final_quadrant(final_quadrant)
    );

    rar_uw_correlator correlator (
        .clk              (lane_clk),
        .reset_n          (reset_n),
        .slot_first       (first_pipe[7]),
        .slot_last        (last_pipe[7]),
        .hard_valid       (hard_valid),
        .hard_symbol      (hard_symbol),
        .start_history    (start_word[59:30]),
        .start_count      (start_word[63:60]),
        .uw               (uw),
        .correlation_valid(correlation_valid),
        .correlated       (correlated),
        .magnitude        (magnitude),
        .quadrant         (quadrant),
        .final_history    (final_history),
        .final_count      (final_count)
    );

    // state port
    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
            init_count <= 7'd0;
            state_enable <= 1'b0;
            state_write <= 1'b0;
        end else if (init_busy && !init_count[6]) begin
            init_count <= init_count + 7'd1;
            state_enable <= 1'b1;
            state_write <= 1'b1;
        end else if (last_pipe[8]) begin
            state_enable <= 1'b1;
            state_write <= 1'b1;
        end else if (prefetch || block_start) begin
            state_enable <= 1'b1;
            state_write <= 1'b0;
        end else begin
            state_enable <= 1'b0;
            state_write <= 1'b0;
        end
    end

    // the final registers reset to zero, so the init pass writes zeros
    always @(posedge lane_clk) begin
        state_wdata <= {final_count, final_history, final_quadrant, final_q, final_i};
        if (init_busy && !init_count[6])
            state_address <= init_count[5:0];
        else if (last_pipe[8])
            state_address <= writeback_slot;
        else if (prefetch)
            state_address <= sample_slot + 6'd1;
        else
            state_address <= 6'd0;
    end

    // outputs
    always @(posedge lane_clk) begin
        soft_i_8 <= soft_i;
        soft_q_8 <= soft_q;
        soft_i_9 <= soft_i_8;
        soft_q_9 <= soft_q_8;
        symbol_slot <= writeback_slot;
        symbol_soft_i <= soft_i_9;
        symbol_soft_q <= soft_q_9;
        symbol_correlated <= correlated;
        symbol_magnitude <= magnitude;
        symbol_quadrant <= quadrant;
        result_bin <= bin_pipe[9];
    end

    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            symbol_valid <= correlation_valid;
            result_valid <= correlation_valid & correlated & in_window_pipe[9];
        end
    end

    assign result_slot = symbol_slot;
    assign result_magnitude = symbol_magnitude;

endmodule
