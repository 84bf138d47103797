module rar_sample_reader (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        block_flag_sync,
    input  wire        init_busy,
    input  wire [11:0] frame_symbols,
    output reg  [1:0]  read_enable,
    output reg  [7:0]  read_address,
    input  wire [15:0] read_data0,
    input  wire [15:0] read_data1,
    output reg         block_start,
    output wire        read_start,
    output reg         sample_valid,
    output reg  [7:0]  sample_i,
    output reg  [7:0]  sample_q,
    output reg  [5:0]  sample_slot,
    output reg  [7:0]  sample_index,
    output reg  [5:0]  sample_position,
    output reg  [11:0] sample_frame_symbol,
    output reg  [7:0]  block_index,
    output reg         block_busy,
    output reg         overrun_pulse
);

    reg        flag_reference;
    reg        read_buffer;
    reg [5:0]  read_slot;
    reg [1:0]  data_pipe;
    reg [7:0]  next_block_index;
    reg [5:0]  base60;
    reg [11:0] base_symbol;
    reg [5:0]  stream_base60;
    reg [11:0] stream_base_symbol;
    reg [4:0]  start_wait;

    // block flag edges
    wire block_delivered = (block_flag_sync ^ flag_reference) & ~init_busy;
    wire block_accept = block_delivered & ~block_busy;

    // reads start 16 cycles after the acceptance, once the base symbol is reduced
    assign read_start = start_wait == 5'd1;
    wire   reduce_step = start_wait > 5'd3;
    wire   base_reduced = start_wait == 5'd3;
    wire [11:0] reduced_base_symbol;

    rar_modulo base_modulo (
        .clk      (clk),
        .load     (block_start),
        .step     (reduce_step),
        .value    ({1'b0, stream_base_symbol}),
        .modulus  (frame_symbols),
        .remainder(reduced_base_symbol)
    );

    // next block bases
    // a skipped block advances the base at once, an accepted one from its reduced base
    wire        base60_carry = base60 >= 6'd44;
    wire [5:0]  base60_next = base60_carry ? base60 - 6'd44 : base60 + 6'd16;
    wire        stream_carry = stream_base60 >= 6'd44;
    wire [11:0] advance_from = base_reduced ? reduced_base_symbol : base_symbol;
    wire        advance_carry = base_reduced ? stream_carry : base60_carry;
    wire [12:0] base_symbol_sum = {1'b0, advance_from} + {12'd0, advance_carry} + 13'd4;
    wire [12:0] base_symbol_wrapped = base_symbol_sum - {1'b0, frame_symbols};
    wire [11:0] base_symbol_next = base_symbol_wrapped[12] ? base_symbol_sum[11:0] : base_symbol_wrapped[11:0];

    // read side
    wire read_active = read_enable[0] | read_enable[1];
    wire read_last = (read_slot == 6'd63) & (read_address == 8'd255);

    // output tags
    wire        slot_end = sample_index == 8'd255;
    wire        symbol_end = sample_position == 6'd59;
    wire [12:0] frame_symbol_sum = {1'b0, sample_frame_symbol} + 13'd1;
    wire        frame_end = frame_symbol_sum >= {1'b0, frame_symbols};
    wire        stream_last = sample_valid & slot_end & (sample_slot == 6'd63);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            flag_reference <= 1'b0;
        else
            flag_reference <= block_flag_sync;
    end

    // delivered block count and bases
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            next_block_index <= 8'd0;
            base60 <= 6'd0;
            base_symbol <= 12'd0;
        end else begin
            if (block_delivered) begin
                next_block_index <= next_block_index + 8'd1;
                base60 <= base60_next;
            end
            if (base_reduced | (block_delivered & block_busy))
                base_symbol <= base_symbol_next;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            start_wait <= 5'd0;
        else if (block_start)
            start_wait <= 5'd16;
        else if (start_wait != 5'd0)
            start_wait <= start_wait - 5'd1;
    end

    // accept or skip
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            block_start <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            block_start <= block_accept;
            overrun_pulse <= block_delivered & block_busy;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            block_busy <= 1'b0;
        else if (block_accept)
            block_busy <= 1'b1;
        else if (stream_last)
            block_busy <= 1'b0;
    end

    // bases and buffer of the accepted block, held while it streams
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_buffer <= 1'b0;
            block_index <= 8'd0;
            stream_base60 <= 6'd0;
            stream_base_symbol <= 12'd0;
        end else if (block_accept) begin
            read_buffer <= ~block_flag_sync;
            block_index <= next_block_index;
            stream_base60 <= base60;
            stream_base_symbol <= base_symbol;
        end else if (base_reduced) begin
            stream_base_symbol <= reduced_base_symbol;
        end
    end

    // buffer reads, 64 passes
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_enable <= 2'b00;
            read_address <= 8'd0;
            read_slot <= 6'd0;
        end else if (read_start) begin
            read_enable <= {read_buffer, ~read_buffer};
            read_address <= 8'd0;
            read_slot <= 6'd0;
        end else if (read_active) begin
            read_address <= read_address + 8'd1;
            if (read_address == 8'd255)
                read_slot <= read_slot + 6'd1;
            if (read_last)
                read_enable <= 2'b00;
        end
    end

    // sram read latency
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            data_pipe <= 2'b00;
            sample_valid <= 1'b0;
        end else begin
            data_pipe <= {data_pipe[0], read_active};
            sample_valid <= data_pipe[1];
        end
    end

    always @(posedge clk) begin
        if (data_pipe[1]) begin
            sample_i <= read_buffer ? read_data1[15:8] : read_data0[15:8];
            sample_q <= read_buffer ? read_data1[7:0] : read_data0[7:0];
        end
    end

    // sample tags
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_slot <= 6'd0;
            sample_index <= 8'd0;
            sample_position <= 6'd0;
            sample_frame_symbol <= 12'd0;
        end else if (read_start) begin
            sample_slot <= 6'd0;
            sample_index <= 8'd0;
            sample_position <= stream_base60;
            sample_frame_symbol <= stream_base_symbol;
        end else if (sample_valid) begin
            sample_index <= sample_index + 8'd1;
            if (slot_end) begin
                sample_slot <= sample_slot + 6'd1;
                sample_position <= stream_base60;
                sample_frame_symbol <= stream_base_symbol;
            end else if (symbol_end) begin
                sample_position <= 6'd0;
                sample_frame_symbol <= frame_end ? 12'd0 : frame_symbol_sum[11:0];
            end else begin
                sample_position <= sample_position + 6'd1;
            end
        end
    end

endmodule
