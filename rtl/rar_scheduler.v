module rar_scheduler #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                init_busy,
    input  wire                block_start,
    input  wire                block_drained,
    input  wire [7:0]          dwell_blocks,
    input  wire [15:0]         fstep,
    input  wire [5:0]          tstep,
    input  wire [11:0]         frame_symbols,
    input  wire [10:0]         bin_symbols,
    input  wire [31:0]         centre_threshold,
    input  wire [31:0]         lock_threshold,
    input  wire [7:0]          lock_dwells,
    input  wire [LANES*34-1:0] search_centres,
    input  wire                uw_detect,
    input  wire                summing,
    input  wire                message_complete,
    input  wire                metric_read,
    input  wire [9:0]          metric_address,
    output wire                metric_done,
    output wire [31:0]         metric_data,
    output wire                bank_enable,
    output wire                bank_write,
    output wire [8:0]          bank_address,
    output wire [63:0]         bank_wdata,
    output wire [63:0]         bank_mask,
    input  wire [63:0]         bank_rdata,
    output reg                 active_bank,
    output reg  [LANES*34-1:0] active_centres,
    output reg  [15:0]         grid_fstep,
    output reg  [5:0]          grid_tstep,
    output reg  [11:0]         grid_frame,
    output reg  [10:0]         grid_bin,
    output reg  [LANES-1:0]    lane_clear,
    output reg                 lane_keep_centre,
    output reg                 locked,
    output wire [21:0]         lock_centre,
    output wire [8*64-1:0]     candidates,
    output reg                 dwell_done_pulse,
    output reg                 lock_timeout_pulse,
    output reg  [7:0]          dwell_count
);

    localparam [9:0] LAST_CANDIDATE = LANES * 128 - 1;

    reg                 dwell_running;
    reg                 dwell_ending;
    reg  [7:0]          block_count;
    reg  [LANES*34-1:0] walked_centres;
    reg  [LANES*12-1:0] active_bin1_windows;
    reg  [LANES*12-1:0] walked_bin1_windows;
    reg  [15:0]         walked_fstep;
    reg  [5:0]          walked_tstep;
    reg  [3:0]          setup_wait;
    reg  [LANES-1:0]    setup_changed;
    reg                 setup_step_changed;
    reg                 setup_lock_kept;
    reg  [LANES-1:0]    take_entry;
    reg                 lock_offer;
    reg  [7:0]          idle_dwells;
    reg                 detect_seen;

    reg                 walk_running;
    reg                 walk_issuing;
    reg  [9:0]          walk_index;
    reg                 clear_pending;
    reg                 clear_armed;
    reg                 clear_running;
    reg  [8:0]          clear_row;
    reg                 spi_busy;
    reg                 spi_pending;
    reg  [9:0]          spi_address;

    reg                 issued_walk;
    reg                 issued_spi;
    reg                 issued_zero;
    reg  [9:0]          issued_index;
    reg                 fetched_walk;
    reg                 fetched_spi;
    reg                 fetched_zero;
    reg                 fetched_bin;
    reg  [33:0]         fetched_centre;
    reg  [11:0]         fetched_bin1_window;
    reg  [15:0]         fetched_frequency_offset;
    reg  [9:0]          fetched_timing_offset;
    reg  [5:0]          fetched_slot;
    reg  [2:0]          fetched_lane;
    reg                 candidate_valid;
    reg  [31:0]         candidate_metric;
    reg  [43:0]         candidate_info;
    reg  [8*76-1:0]     list;

    // dwell boundaries
    // the end of a dwell is decided once, when its last block is accepted, and both the bank clear
    // and the swap follow that decision
    wire [7:0] dwell_length = (dwell_blocks == 8'd0) ? 8'd1 : dwell_blocks;
    wire       new_dwell = ~dwell_running | dwell_ending;
    wire [7:0] block_count_next = new_dwell ? 8'd1 : block_count + 8'd1;
    wire       dwell_start = block_start & new_dwell;
    wire       swap = dwell_start & dwell_running;

    // bank port, highest priority first
    wire spi_issue = spi_pending & ~swap;
    wire spi_to_bank = spi_issue & ~init_busy;
    wire walk_issue = walk_issuing & ~spi_issue & ~init_busy;
    wire clear_issue = clear_running & ~spi_issue & ~walk_issuing & ~init_busy;

    assign bank_enable = init_busy | spi_to_bank | walk_issue | clear_issue;
    assign bank_write = init_busy | clear_issue;
    assign bank_address = spi_to_bank ? spi_address[9:1] : walk_issue ? walk_index[9:1] : clear_row;
    assign bank_wdata = 64'd0;
    assign bank_mask = {64{1'b1}};

    wire [31:0] fetched_metric = fetched_bin ? bank_rdata[63:32] : bank_rdata[31:0];

    assign metric_done = fetched_spi;
    assign metric_data = fetched_zero ? 32'd0 : fetched_metric;

    // candidate centre from the walked dwell
    // the offsets are formed while the row is read and added once it has arrived
    wire [8:0]         issued_row = issued_index[9:1];
    wire               issued_bin = issued_index[0];
    wire [2:0]         issued_lane = issued_row[8:6];
    wire [5:0]         issued_slot = issued_row[5:0];
    wire signed [2:0]  frequency_steps = {~issued_slot[5], issued_slot[4:3]};
    wire signed [2:0]  timing_steps = {~issued_slot[2], issued_slot[1:0]};
    wire [15:0]        frequency_offset = {{13{frequency_steps[2]}}, frequency_steps} * walked_fstep;
    wire signed [9:0]  timing_offset = timing_steps * $signed({4'd0, walked_tstep});

    wire [15:0] candidate_frequency = fetched_centre[15:0] + fetched_frequency_offset;

    // the offset lies within -252 to 189, so 360 keeps the sum positive, and 64 a + b is 4 a + b modulo 60
    wire [9:0]  timing_sum = {4'd0, fetched_centre[21:16]} + fetched_timing_offset + 10'd360;
    wire [6:0]  timing_fold = {1'b0, timing_sum[9:6], 2'b00} + {1'b0, timing_sum[5:0]};
    wire [5:0]  timing_60 = (timing_fold >= 7'd60) ? timing_fold[5:0] - 6'd60 : timing_fold[5:0];

    wire [11:0] candidate_window = fetched_bin ? fetched_bin1_window : fetched_centre[33:22];

    // parallel insertion, a tie goes below
    reg [8*76-1:0] list_inserted;
    reg [7:0]      beats;
    integer        k;

    always @* begin
        for (k = 0; k < 8; k = k + 1)
            beats[k] = candidate_metric > list[k*76 +: 32];
        list_inserted = list;
        for (k = 0; k < 8; k = k + 1) begin
            if (beats[k]) begin
                if (k == 0)
                    list_inserted[k*76 +: 76] = {candidate_info, candidate_metric};
                else if (!beats[k-1])
                    list_inserted[k*76 +: 76] = {candidate_info, candidate_metric};
                else
                    list_inserted[k*76 +: 76] = list[(k-1)*76 +: 76];
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : readout
            assign candidates[entry*64 +: 64] = list[entry*76 +: 64];
        end
    endgenerate

    // next centres, applied at a dwell start
    wire lock_expired = (detect_seen | uw_detect | summing) ? 1'b0 : ({1'b0, idle_dwells} + 9'd1 >= {1'b0, lock_dwells});
    wire lock_kept = locked & ~lock_expired & ~message_complete;
    wire lock_taken = ~locked & lock_offer;

    // a message that completes on the expiring dwell start ends the lock as a message, not as a timeout
    wire lock_timeout = locked & lock_expired & ~message_complete;

    reg [LANES*34-1:0] next_centres;
    reg [LANES-1:0]    timing_frequency_changed;
    reg [LANES-1:0]    entry_qualified;
    integer            lane;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (take_entry[lane] || (lane == 0 && lock_taken))
                next_centres[lane*34 +: 34] = {list[lane*76 + 64 +: 12], list[lane*76 + 48 +: 6], list[lane*76 + 32 +: 16]};
            else
                next_centres[lane*34 +: 34] = search_centres[lane*34 +: 34];
            if (lane == 0 && lock_kept)
                next_centres[lane*34 +: 34] = active_centres[lane*34 +: 34];
            timing_frequency_changed[lane] = next_centres[lane*34 +: 22] != active_centres[lane*34 +: 22];
            entry_qualified[lane] = (list[lane*76 +: 32] != 32'd0) && (list[lane*76 +: 32] >= centre_threshold);
        end
    end

    assign lock_centre = locked ? active_centres[21:0] : 22'd0;

    // window reduction
    // the windows of a new dwell are taken modulo its FRAME_SYMBOLS in the 13 cycles after the
    // dwell start, before the sample reader starts the block
    wire               setup_step = setup_wait >= 4'd2;
    wire               setup_done = setup_wait == 4'd1;
    wire [LANES*12-1:0] reduced_windows;
    wire [LANES*12-1:0] reduced_bin1_windows;
    reg  [LANES-1:0]    window_changed;
    reg  [LANES-1:0]    setup_clear;

    genvar reducer;
    generate
        for (reducer = 0; reducer < LANES; reducer = reducer + 1) begin : windows
            rar_modulo bin0_modulo (
                .clk      (clk),
                .load     (dwell_start),
                .step     (setup_step),
                .value    ({1'b0, next_centres[reducer*34 + 22 +: 12]}),
                .modulus  (grid_frame),
                .remainder(reduced_windows[reducer*12 +: 12])
            );

            rar_modulo bin1_modulo (
                .clk      (clk),
                .load     (dwell_start),
                .step     (setup_step),
                .value    ({1'b0, next_centres[reducer*34 + 22 +: 12]} + {2'b00, bin_symbols}),
                .modulus  (grid_frame),
                .remainder(reduced_bin1_windows[reducer*12 +: 12])
            );
        end
    endgenerate

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            window_changed[lane] = reduced_windows[lane*12 +: 12] != active_centres[lane*34 + 22 +: 12];
            if (lane == 0 && setup_lock_kept)
                setup_clear[lane] = setup_step_changed;
            else
                setup_clear[lane] = setup_changed[lane] | window_changed[lane] | setup_step_changed;
        end
    end

    // dwell control, grid and centres
    // frequency and timing take effect at the dwell start, the windows once they are reduced
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dwell_running <= 1'b0;
            dwell_ending <= 1'b0;
            block_count <= 8'd0;
            active_bank <= 1'b0;
            dwell_count <= 8'd0;
            walked_centres <= {LANES*34{1'b0}};
            walked_bin1_windows <= {LANES*12{1'b0}};
            walked_fstep <= 16'd0;
            walked_tstep <= 6'd0;
            active_centres <= {LANES*34{1'b0}};
            active_bin1_windows <= {LANES*12{1'b0}};
            grid_fstep <= 16'd0;
            grid_tstep <= 6'd0;
            grid_frame <= 12'd0;
            grid_bin <= 11'd0;
            setup_wait <= 4'd0;
            setup_changed <= {LANES{1'b0}};
            setup_step_changed <= 1'b0;
            setup_lock_kept <= 1'b0;
            lane_clear <= {LANES{1'b0}};
            lane_keep_centre <= 1'b0;
        end else if (block_start) begin
            dwell_running <= 1'b1;
            block_count <= block_count_next;
            dwell_ending <= block_count_next >= dwell_length;
            lane_clear <= {LANES{1'b0}};
            lane_keep_centre <= 1'b0;
            if (new_dwell) begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    active_centres[lane*34 +: 22] <= next_centres[lane*34 +: 22];
                grid_fstep <= fstep;
                grid_tstep <= tstep;
                grid_frame <= frame_symbols;
                grid_bin <= bin_symbols;
                setup_wait <= 4'd14;
                setup_changed <= timing_frequency_changed;
                setup_step_changed <= (fstep != grid_fstep) | (tstep != grid_tstep);
                setup_lock_kept <= lock_kept;
            end
            if (swap) begin
                active_bank <= ~active_bank;
                dwell_count <= dwell_count + 8'd1;
                walked_centres <= active_centres;
                walked_bin1_windows <= active_bin1_windows;
                walked_fstep <= grid_fstep;
                walked_tstep <= grid_tstep;
            end
        end else if (setup_wait != 4'd0) begin
            setup_wait <= setup_wait - 4'd1;
            if (setup_done) begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    active_centres[lane*34 + 22 +: 12] <= reduced_windows[lane*12 +: 12];
                active_bin1_windows <= reduced_bin1_windows;
                lane_clear <= setup_clear;
                lane_keep_centre <= setup_lock_kept;
            end
        end
    end

    // lock
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            locked <= 1'b0;
            lock_timeout_pulse <= 1'b0;
            idle_dwells <= 8'd0;
            detect_seen <= 1'b0;
        end else begin
            lock_timeout_pulse <= dwell_start & lock_timeout;
            if (dwell_start) begin
                locked <= lock_kept | lock_taken;
                idle_dwells <= (lock_taken | detect_seen | uw_detect | summing) ? 8'd0 : idle_dwells + 8'd1;
                detect_seen <= 1'b0;
            end else begin
                if (message_complete)
                    locked <= 1'b0;
                // a message in progress keeps the lock like a detection
                if (uw_detect | summing)
                    detect_seen <= 1'b1;
            end
        end
    end

    // walk
    wire walk_finished = walk_running & ~walk_issuing & ~issued_walk & ~fetched_walk & ~candidate_valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            walk_running <= 1'b0;
            walk_issuing <= 1'b0;
            walk_index <= 10'd0;
            take_entry <= {LANES{1'b0}};
            lock_offer <= 1'b0;
            dwell_done_pulse <= 1'b0;
        end else begin
            dwell_done_pulse <= walk_finished;
            if (swap) begin
                walk_running <= 1'b1;
                walk_issuing <= 1'b1;
                walk_index <= 10'd0;
            end else if (walk_issue) begin
                walk_index <= walk_index + 10'd1;
                if (walk_index == LAST_CANDIDATE)
                    walk_issuing <= 1'b0;
            end else if (walk_finished) begin
                walk_running <= 1'b0;
            end
            if (dwell_start) begin
                take_entry <= {LANES{1'b0}};
                lock_offer <= 1'b0;
            end else if (walk_finished) begin
                take_entry <= entry_qualified;
                lock_offer <= (list[31:0] != 32'd0) && (list[31:0] >= lock_threshold);
            end
        end
    end

    // read pipeline
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issued_walk <= 1'b0;
            issued_spi <= 1'b0;
            issued_zero <= 1'b0;
            issued_index <= 10'd0;
            fetched_walk <= 1'b0;
            fetched_spi <= 1'b0;
            fetched_zero <= 1'b0;
            fetched_bin <= 1'b0;
            fetched_centre <= 34'd0;
            fetched_bin1_window <= 12'd0;
            fetched_frequency_offset <= 16'd0;
            fetched_timing_offset <= 10'd0;
            fetched_slot <= 6'd0;
            fetched_lane <= 3'd0;
            candidate_valid <= 1'b0;
            candidate_metric <= 32'd0;
            candidate_info <= 44'd0;
        end else begin
            issued_walk <= walk_issue;
            issued_spi <= spi_issue;
            issued_zero <= init_busy;
            issued_index <= spi_issue ? spi_address : walk_index;
            fetched_walk <= issued_walk;
            // the bank multiplexer turns at a swap, so an spi read still inside the macro is dropped and issued again
            fetched_spi <= issued_spi & ~swap;
            fetched_zero <= issued_zero;
            fetched_bin <= issued_bin;
            fetched_centre <= walked_centres[issued_lane*34 +: 34];
            fetched_bin1_window <= walked_bin1_windows[issued_lane*12 +: 12];
            fetched_frequency_offset <= frequency_offset;
            fetched_timing_offset <= timing_offset;
            fetched_slot <= issued_slot;
            fetched_lane <= issued_lane;
            candidate_valid <= fetched_walk;
            candidate_metric <= fetched_metric;
            candidate_info <= {candidate_window, fetched_slot, fetched_lane, fetched_bin, timing_60, candidate_frequency};
        end
    end

    // candidate list
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            list <= {8*76{1'b0}};
        else if (swap)
            list <= {8*76{1'b0}};
        else if (candidate_valid)
            list <= list_inserted;
    end

    // spi metric reads
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            spi_busy <= 1'b0;
            spi_pending <= 1'b0;
            spi_address <= 10'd0;
        end else begin
            if (metric_read & ~spi_busy) begin
                spi_busy <= 1'b1;
                spi_pending <= 1'b1;
                spi_address <= metric_address;
            end else if (issued_spi & swap) begin
                spi_pending <= 1'b1;
            end else if (spi_issue) begin
                spi_pending <= 1'b0;
            end
            if (fetched_spi)
                spi_busy <= 1'b0;
        end
    end

    // bank clear and initialization
    // one pass per dwell, armed at the dwell start, so a finished clear is never repeated
    // and nothing carries over a swap onto the bank that has just been walked
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_pending <= 1'b0;
            clear_armed <= 1'b0;
            clear_running <= 1'b0;
            clear_row <= 9'd0;
        end else if (init_busy) begin
            clear_row <= clear_row + 9'd1;
        end else if (dwell_start) begin
            clear_pending <= 1'b0;
            clear_armed <= 1'b1;
            clear_running <= 1'b0;
        end else begin
            if (clear_armed & block_drained & dwell_running & dwell_ending) begin
                clear_pending <= 1'b1;
                clear_armed <= 1'b0;
            end
            if (clear_pending & ~walk_running & ~clear_running) begin
                clear_pending <= 1'b0;
                clear_running <= 1'b1;
                clear_row <= 9'd0;
            end else if (clear_issue) begin
                clear_row <= clear_row + 9'd1;
                if (clear_row == 9'd511)
                    clear_running <= 1'b0;
            end
        end
    end

endmodule
