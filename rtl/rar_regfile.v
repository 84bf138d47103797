module rar_regfile #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                chip_reset_n,

    input  wire                request_toggle,
    input  wire                request_write,
    input  wire [15:0]         request_address,
    input  wire [31:0]         request_data,
    output reg  [31:0]         read_data,

    output reg                 reset_write,
    output reg  [1:0]          reset_data,
    input  wire                capture_reset_n,

    output wire [7:0]          dwell_blocks,
    output reg  [15:0]         fstep,
    output reg  [5:0]          tstep,
    output reg  [11:0]         frame_symbols,
    output reg  [10:0]         bin_symbols,
    output reg  [31:0]         uw,
    output reg  [5:0]          uw_threshold,
    output reg  [31:0]         centre_threshold,
    output reg  [31:0]         lock_threshold,
    output reg  [8:0]          msg_symbols,
    output reg  [7:0]          lock_dwells,
    output reg  [6:0]          fe_ctrl_core,
    output reg                 fe_update_toggle,
    output reg  [LANES*34-1:0] search_centres,
    output reg                 message_swap,

    input  wire                init_busy,
    input  wire                locked,
    input  wire [21:0]         lock_centre,
    input  wire                active_bank,
    input  wire                summing,
    input  wire [7:0]          dwell_count,
    input  wire [7:0]          repeats_active,
    input  wire [7:0]          repeats_readout,
    input  wire [8:0]          symbols_summed,
    input  wire                bist_mode,
    input  wire                bist_done,
    input  wire [LANES+5:0]    bist_result,
    input  wire [14:0]         block_span,
    input  wire [9:0]          slot_updates,
    input  wire [15:0]         blocks_processed,
    input  wire [15:0]         blocks_delivered,
    input  wire [8*64-1:0]     candidates,
    input  wire [LANES*34-1:0] active_centres,

    input  wire                dwell_done_pulse,
    input  wire                uw_detect_pulse,
    input  wire                message_complete_pulse,
    input  wire                overrun_pulse,
    input  wire                lock_timeout_pulse,
    output reg                 irq,

    output reg                 metric_read,
    output reg  [9:0]          metric_address,
    input  wire                metric_done,
    input  wire [31:0]         metric_data,

    output reg                 message_read,
    output reg  [7:0]          message_address,
    input  wire                message_done,
    input  wire [31:0]         message_data
);

    localparam [31:0] CHIP_ID = 32'h52415202;

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_RESET = 16'h0001;
    localparam [15:0] ADDRESS_STATUS = 16'h0002;
    localparam [15:0] ADDRESS_IRQ_STATUS = 16'h0003;
    localparam [15:0] ADDRESS_IRQ_MASK = 16'h0004;
    localparam [15:0] ADDRESS_CONTROL = 16'h0005;
    localparam [15:0] ADDRESS_DWELL_BLOCKS = 16'h0006;
    localparam [15:0] ADDRESS_FSTEP = 16'h0007;
    localparam [15:0] ADDRESS_TSTEP = 16'h0008;
    localparam [15:0] ADDRESS_FRAME_SYMBOLS = 16'h0009;
    localparam [15:0] ADDRESS_BIN_SYMBOLS = 16'h000A;
    localparam [15:0] ADDRESS_UW = 16'h000B;
    localparam [15:0] ADDRESS_UW_THRESHOLD = 16'h000C;
    localparam [15:0] ADDRESS_CENTRE_THRESHOLD = 16'h000D;
    localparam [15:0] ADDRESS_LOCK_THRESHOLD = 16'h000E;
    localparam [15:0] ADDRESS_MSG_SYMBOLS = 16'h000F;
    localparam [15:0] ADDRESS_FE_CTRL = 16'h0010;
    localparam [15:0] ADDRESS_LOCK_DWELLS = 16'h0011;
    localparam [15:0] ADDRESS_LOCK = 16'h0012;
    localparam [15:0] ADDRESS_MESSAGE = 16'h0013;
    localparam [15:0] ADDRESS_BIST = 16'h0014;
    localparam [15:0] ADDRESS_BLOCK_STATS = 16'h0015;
    localparam [15:0] ADDRESS_BLOCK_COUNT = 16'h0016;
    localparam [15:0] ADDRESS_SEARCH_CENTRE = 16'h0020;
    localparam [15:0] ADDRESS_ACTIVE_CENTRE = 16'h0030;
    localparam [15:0] ADDRESS_CANDIDATE = 16'h0040;

    reg        request_reference;
    reg [1:0]  settle_count;
    reg [5:0]  irq_status;
    reg [5:0]  irq_mask;
    reg        overrun;
    reg        bist_done_previous;
    reg [7:0]  dwell_blocks_value;
    reg [31:0] register_value;

    wire request_sync;

    integer lane;
    integer write_lane;
    integer word;

    // request handshake
    rar_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .reset_n(reset_n),
        .d(request_toggle),
        .q(request_sync)
    );

    // the synchronizer restarts with this reset, so requests are ignored until
    // it has settled and the reference holds the real toggle level; a request
    // that reset the core is therefore not executed again
    wire settled = settle_count == 2'd3;
    wire request = (request_sync ^ request_reference) & settled;
    wire write = request & request_write;
    wire read = request & ~request_write;

    wire metric_space = request_address[15:10] == 6'b000100;
    wire message_space = request_address[15:8] == 8'h20;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_reference <= 1'b0;
            settle_count <= 2'd0;
        end else begin
            request_reference <= request_sync;
            if (!settled)
                settle_count <= settle_count + 2'd1;
        end
    end

    // configuration registers
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            irq_mask <= 6'd0;
            dwell_blocks_value <= 8'd4;
            fstep <= 16'h0400;
            tstep <= 6'd7;
            frame_symbols <= 12'd2048;
            bin_symbols <= 11'd64;
            uw <= 32'd0;
            uw_threshold <= 6'd28;
            centre_threshold <= 32'hFFFFFFFF;
            lock_threshold <= 32'hFFFFFFFF;
            msg_symbols <= 9'd256;
            lock_dwells <= 8'd8;
            fe_ctrl_core <= 7'd0;
        end else if (write) begin
            case (request_address)
                ADDRESS_IRQ_MASK: irq_mask <= request_data[5:0];
                ADDRESS_DWELL_BLOCKS: dwell_blocks_value <= request_data[7:0];
                ADDRESS_FSTEP: fstep <= request_data[15:0];
                ADDRESS_TSTEP: tstep <= request_data[5:0];
                ADDRESS_FRAME_SYMBOLS: frame_symbols <= request_data[11:0];
                ADDRESS_BIN_SYMBOLS: bin_symbols <= request_data[10:0];
                ADDRESS_UW: uw <= request_data;
                ADDRESS_UW_THRESHOLD: uw_threshold <= request_data[5:0];
                ADDRESS_CENTRE_THRESHOLD: centre_threshold <= request_data;
                ADDRESS_LOCK_THRESHOLD: lock_threshold <= request_data;
                ADDRESS_MSG_SYMBOLS: msg_symbols <= request_data[8:0];
                ADDRESS_LOCK_DWELLS: lock_dwells <= request_data[7:0];
                ADDRESS_FE_CTRL: fe_ctrl_core <= request_data[6:0];
                default: ;
            endcase
        end
    end

    assign dwell_blocks = (dwell_blocks_value == 8'd0) ? 8'd1 : dwell_blocks_value;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            search_centres <= {LANES*34{1'b0}};
        end else if (write) begin
            for (write_lane = 0; write_lane < LANES; write_lane = write_lane + 1) begin
                if (request_address == ADDRESS_SEARCH_CENTRE + 2 * write_lane)
                    search_centres[34*write_lane +: 22] <= request_data[21:0];
                if (request_address == ADDRESS_SEARCH_CENTRE + 2 * write_lane + 1)
                    search_centres[34*write_lane+22 +: 12] <= request_data[11:0];
            end
        end
    end

    // front-end update toggle, also sent once after each reset so the adc side
    // takes the reset value of FE_CTRL. only rst_n clears it: cleared by a core
    // reset, it could return to its old level within one adc_clk period, and the
    // adc side would keep the old value
    always @(posedge clk or negedge chip_reset_n) begin
        if (!chip_reset_n)
            fe_update_toggle <= 1'b0;
        else if (settle_count == 2'd2)
            fe_update_toggle <= ~fe_update_toggle;
        else if (write & (request_address == ADDRESS_FE_CTRL))
            fe_update_toggle <= ~fe_update_toggle;
    end

    // command pulses
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reset_write <= 1'b0;
            reset_data <= 2'd0;
            message_swap <= 1'b0;
        end else begin
            reset_write <= write & (request_address == ADDRESS_RESET);
            if (write & (request_address == ADDRESS_RESET))
                reset_data <= request_data[1:0];
            message_swap <= write & (request_address == ADDRESS_CONTROL) & request_data[0];
        end
    end

    // interrupt status, a new event wins over a clear in the same cycle
    wire [5:0] irq_clear = (write & (request_address == ADDRESS_IRQ_STATUS)) ? request_data[5:0] : 6'd0;
    wire       bist_done_rise = bist_done & ~bist_done_previous;
    wire [5:0] irq_events = {lock_timeout_pulse, bist_done_rise, overrun_pulse, message_complete_pulse, uw_detect_pulse,
                             dwell_done_pulse};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            irq_status <= 6'd0;
            bist_done_previous <= 1'b0;
            overrun <= 1'b0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            bist_done_previous <= bist_done;
            if (overrun_pulse)
                overrun <= 1'b1;
            irq <= (|(irq_status & irq_mask)) | (bist_mode & bist_done);
        end
    end

    // register read mux
    always @* begin
        register_value = 32'd0;
        case (request_address)
            ADDRESS_ID: register_value = CHIP_ID;
            ADDRESS_RESET: register_value = {30'd0, ~capture_reset_n, 1'b0};
            ADDRESS_STATUS: register_value = {16'd0, dwell_count, 3'd0, summing, active_bank, overrun, locked, init_busy};
            ADDRESS_IRQ_STATUS: register_value = {26'd0, irq_status};
            ADDRESS_IRQ_MASK: register_value = {26'd0, irq_mask};
            ADDRESS_DWELL_BLOCKS: register_value = {24'd0, dwell_blocks_value};
            ADDRESS_FSTEP: register_value = {16'd0, fstep};
            ADDRESS_TSTEP: register_value = {26'd0, tstep};
            ADDRESS_FRAME_SYMBOLS: register_value = {20'd0, frame_symbols};
            ADDRESS_BIN_SYMBOLS: register_value = {21'd0, bin_symbols};
            ADDRESS_UW: register_value = uw;
            ADDRESS_UW_THRESHOLD: register_value = {26'd0, uw_threshold};
            ADDRESS_CENTRE_THRESHOLD: register_value = centre_threshold;
            ADDRESS_LOCK_THRESHOLD: register_value = lock_threshold;
            ADDRESS_MSG_SYMBOLS: register_value = {23'd0, msg_symbols};
            ADDRESS_FE_CTRL: register_value = {25'd0, fe_ctrl_core};
            ADDRESS_LOCK_DWELLS: register_value = {24'd0, lock_dwells};
            ADDRESS_LOCK: register_value = {locked, 9'd0, lock_centre};
            ADDRESS_MESSAGE: register_value = {7'd0, symbols_summed, repeats_readout, repeats_active};
            ADDRESS_BIST: register_value = {bist_done, {(25-LANES){1'b0}}, bist_result};
            ADDRESS_BLOCK_STATS: register_value = {6'd0, slot_updates, 1'b0, block_span};
            ADDRESS_BLOCK_COUNT: register_value = {blocks_delivered, blocks_processed};
            default: ;
        endcase

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (request_address == ADDRESS_SEARCH_CENTRE + 2 * lane)
                register_value = {10'd0, search_centres[34*lane +: 22]};
            if (request_address == ADDRESS_SEARCH_CENTRE + 2 * lane + 1)
                register_value = {20'd0, search_centres[34*lane+22 +: 12]};
            if (request_address == ADDRESS_ACTIVE_CENTRE + 2 * lane)
                register_value = {10'd0, active_centres[34*lane +: 22]};
            if (request_address == ADDRESS_ACTIVE_CENTRE + 2 * lane + 1)
                register_value = {20'd0, active_centres[34*lane+22 +: 12]};
        end

        for (word = 0; word < 16; word = word + 1) begin
            if (request_address == ADDRESS_CANDIDATE + word)
                register_value = candidates[32*word +: 32];
        end
    end

    // memory reads, answered with 0 in bist because their owners are held in reset
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            metric_read <= 1'b0;
            metric_address <= 10'd0;
            message_read <= 1'b0;
            message_address <= 8'd0;
        end else begin
            metric_read <= read & metric_space & ~bist_mode;
            message_read <= read & message_space & ~bist_mode;
            if (read & metric_space)
                metric_address <= request_address[9:0];
            if (read & message_space)
                message_address <= request_address[7:0];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            read_data <= 32'd0;
        else if (read & (metric_space | message_space) & bist_mode)
            read_data <= 32'd0;
        else if (read & ~metric_space & ~message_space)
            read_data <= register_value;
        else if (metric_done)
            read_data <= metric_data;
        else if (message_done)
            read_data <= message_data;
    end

endmodule
