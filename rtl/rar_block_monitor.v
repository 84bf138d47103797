module rar_block_monitor #(
    parameter LANES = 6
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             block_start,
    input  wire             overrun_pulse,
    input  wire [LANES-1:0] lane_busy,
    input  wire [LANES-1:0] state_writeback,
    output reg  [14:0]      block_span,
    output reg  [9:0]       slot_updates,
    output reg  [15:0]      blocks_processed,
    output reg  [15:0]      blocks_delivered
);

    reg        measuring;
    reg        lanes_started;
    reg [14:0] span_count;
    reg [9:0]  update_count;
    reg [3:0]  writebacks;

    integer lane;

    always @* begin
        writebacks = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1)
            writebacks = writebacks + {3'd0, state_writeback[lane]};
    end

    // block span and slot updates
    // the lanes raise busy only when the reads start, 16 cycles after block_start, so the span ends
    // only once busy has been seen
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            measuring <= 1'b0;
            lanes_started <= 1'b0;
            span_count <= 15'd0;
            update_count <= 10'd0;
            block_span <= 15'd0;
            slot_updates <= 10'd0;
        end else if (block_start) begin
            measuring <= 1'b1;
            lanes_started <= 1'b0;
            span_count <= 15'd1;
            update_count <= 10'd0;
        end else if (measuring) begin
            span_count <= span_count + 15'd1;
            update_count <= update_count + {6'd0, writebacks};
            if (lane_busy != {LANES{1'b0}})
                lanes_started <= 1'b1;
            if (lanes_started && lane_busy == {LANES{1'b0}}) begin
                measuring <= 1'b0;
                slot_updates <= update_count + {6'd0, writebacks};
                if (span_count > block_span)
                    block_span <= span_count;
            end
        end
    end

    // block counters
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            blocks_processed <= 16'd0;
            blocks_delivered <= 16'd0;
        end else begin
            if (block_start)
                blocks_processed <= blocks_processed + 16'd1;
            if (block_start | overrun_pulse)
                blocks_delivered <= blocks_delivered + 16'd1;
        end
    end

endmodule
