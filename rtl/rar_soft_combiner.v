module rar_soft_combiner (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        init_busy,
    input  wire        symbol_valid,
    input  wire [5:0]  symbol_slot,
    input  wire [13:0] symbol_soft_i,
    input  wire [13:0] symbol_soft_q,
    input  wire        symbol_correlated,
    input  wire [5:0]  symbol_magnitude,
    input  wire [1:0]  symbol_quadrant,
    input  wire        locked,
    input  wire [5:0]  uw_threshold,
    input  wire [8:0]  msg_symbols,
    input  wire        swap_request,
    input  wire        message_read,
    input  wire [7:0]  message_address,
    output reg         message_done,
    output wire [31:0] message_data,
    output reg  [1:0]  buffer_enable,
    output reg  [1:0]  buffer_write,
    output reg  [7:0]  buffer_address,
    output reg  [31:0] buffer_wdata,
    input  wire [31:0] buffer_rdata0,
    input  wire [31:0] buffer_rdata1,
    output reg         uw_detect_pulse,
    output reg         message_complete_pulse,
    output reg         summing,
    output reg  [7:0]  repeats_active,
    output reg  [7:0]  repeats_readout,
    output reg  [8:0]  symbols_summed
);

    reg        active_buffer;
    reg        swap_pending;
    reg  [8:0] init_row;
    reg  [8:0] message_length;
    reg  [1:0] message_quadrant;

    reg        read_stage;
    reg        capture_stage;
    reg        add_stage;
    reg [13:0] held_i;
    reg [13:0] held_q;
    reg  [7:0] held_row;
    reg        held_last;

    reg        host_pending;
    reg  [7:0] host_address;
    reg        host_issued;
    reg        host_waiting;
    reg        host_buffer;

    // locked slot
    wire locked_symbol = locked & symbol_valid & (symbol_slot == 6'd36);
    wire detection = locked_symbol & symbol_correlated & (symbol_magnitude >= uw_threshold);
    wire message_symbol = locked_symbol & summing;
    wire first_message = repeats_active == 8'd0;
    wire [8:0] symbols_next = symbols_summed + 9'd1;
    wire message_last = (symbols_next == message_length) | symbols_next[8];

    // a symbol turned back by the quadrant of the detection's correlation, -90 degrees a turn
    reg [13:0] turned_i;
    reg [13:0] turned_q;

    always @* begin
        case (message_quadrant)
            2'd0: begin
                turned_i = symbol_soft_i;
                turned_q = symbol_soft_q;
            end
            2'd1: begin
                turned_i = symbol_soft_q;
                turned_q = -symbol_soft_i;
            end
            2'd2: begin
                turned_i = -symbol_soft_i;
                turned_q = -symbol_soft_q;
            end
            default: begin
                turned_i = -symbol_soft_q;
                turned_q = symbol_soft_i;
            end
        endcase
    end

    // the first message of a set reads nothing and writes its symbols
    wire sum_read = message_symbol & ~first_message;
    wire host_issue = host_pending & ~init_busy & ~add_stage & ~sum_read;
    wire swap = (swap_request | swap_pending) & ~summing;

    wire [1:0] active_select = active_buffer ? 2'b10 : 2'b01;
    wire [1:0] readout_select = active_buffer ? 2'b01 : 2'b10;

    // saturating sums
    wire [31:0] active_rdata = active_buffer ? buffer_rdata1 : buffer_rdata0;
    wire [31:0] base = first_message ? 32'd0 : active_rdata;
    wire [16:0] total_i = {base[31], base[31:16]} + {{3{held_i[13]}}, held_i};
    wire [16:0] total_q = {base[15], base[15:0]} + {{3{held_q[13]}}, held_q};
    wire [15:0] sum_i = (total_i[16] == total_i[15]) ? total_i[15:0] : {total_i[16], {15{~total_i[16]}}};
    wire [15:0] sum_q = (total_q[16] == total_q[15]) ? total_q[15:0] : {total_q[16], {15{~total_q[16]}}};

    assign message_data = host_buffer ? buffer_rdata1 : buffer_rdata0;

    // message control
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            summing <= 1'b0;
            symbols_summed <= 9'd0;
            message_length <= 9'd0;
            message_quadrant <= 2'd0;
            uw_detect_pulse <= 1'b0;
            message_complete_pulse <= 1'b0;
            repeats_active <= 8'd0;
            repeats_readout <= 8'd0;
            active_buffer <= 1'b0;
            swap_pending <= 1'b0;
        end else begin
            uw_detect_pulse <= detection & ~summing;
            message_complete_pulse <= add_stage & held_last;

            if (detection & ~summing) begin
                summing <= 1'b1;
                symbols_summed <= 9'd0;
                message_length <= msg_symbols;
                message_quadrant <= symbol_quadrant;
            end else if (message_symbol) begin
                symbols_summed <= symbols_next;
            end else if (add_stage & held_last) begin
                summing <= 1'b0;
            end

            swap_pending <= (swap_request | swap_pending) & summing;
            if (swap) begin
                active_buffer <= ~active_buffer;
                repeats_readout <= repeats_active;
                repeats_active <= 8'd0;
            end else if (add_stage & held_last & ~(&repeats_active)) begin
                repeats_active <= repeats_active + 8'd1;
            end
        end
    end

    // read-modify-write pipeline
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_stage <= 1'b0;
            capture_stage <= 1'b0;
            add_stage <= 1'b0;
            held_i <= 14'd0;
            held_q <= 14'd0;
            held_row <= 8'd0;
            held_last <= 1'b0;
        end else begin
            read_stage <= message_symbol;
            capture_stage <= read_stage;
            add_stage <= capture_stage;
            if (message_symbol) begin
                held_i <= turned_i;
                held_q <= turned_q;
                held_row <= symbols_summed[7:0];
                held_last <= message_last;
            end
        end
    end

    // host reads
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            host_pending <= 1'b0;
            host_address <= 8'd0;
            host_issued <= 1'b0;
            host_waiting <= 1'b0;
            host_buffer <= 1'b0;
            message_done <= 1'b0;
        end else begin
            if (message_read) begin
                host_pending <= 1'b1;
                host_address <= message_address;
            end else if (host_issue) begin
                host_pending <= 1'b0;
            end
            if (host_issue)
                host_buffer <= ~active_buffer;
            host_issued <= host_issue;
            host_waiting <= host_issued;
            message_done <= host_waiting;
        end
    end

    // buffer port
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            init_row <= 9'd0;
            buffer_enable <= 2'b00;
            buffer_write <= 2'b00;
            buffer_address <= 8'd0;
            buffer_wdata <= 32'd0;
        end else begin
            buffer_enable <= 2'b00;
            buffer_write <= 2'b00;
            if (init_busy) begin
                init_row <= init_row + 9'd1;
                buffer_enable <= {2{~init_row[8]}};
                buffer_write <= {2{~init_row[8]}};
                buffer_address <= init_row[7:0];
                buffer_wdata <= 32'd0;
            end else if (add_stage) begin
                buffer_enable <= active_select;
                buffer_write <= active_select;
                buffer_address <= held_row;
                buffer_wdata <= {sum_i, sum_q};
            end else if (sum_read) begin
                buffer_enable <= active_select;
                buffer_address <= symbols_summed[7:0];
            end else if (host_issue) begin
                buffer_enable <= readout_select;
                buffer_address <= host_address;
            end
        end
    end

endmodule
