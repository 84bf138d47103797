module rar_sample_writer (
    input  wire        adc_clk,
    input  wire        reset_n,
    input  wire        capture_reset_n,
    input  wire [7:0]  adc_i,
    input  wire [7:0]  adc_q,
    output reg         write_enable,
    output wire        write_buffer,
    output reg  [7:0]  write_address,
    output reg  [15:0] write_data,
    output wire        block_flag
);

    reg buffer_select;

    wire last_sample = write_enable & (write_address == 8'd255);

    assign write_buffer = buffer_select;
    assign block_flag = buffer_select;

    // sample capture
    always @(posedge adc_clk) begin
        write_data <= {adc_i, adc_q};
    end

    // buffer address
    always @(posedge adc_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable <= 1'b0;
            write_address <= 8'd0;
        end else if (!capture_reset_n) begin
            write_enable <= 1'b0;
            write_address <= 8'd0;
        end else begin
            write_enable <= 1'b1;
            if (write_enable)
                write_address <= write_address + 8'd1;
        end
    end

    // sample 255 is committed on the edge that sees it enabled, even when the
    // capture reset arrives on that same edge, so the block still counts
    always @(posedge adc_clk or negedge reset_n) begin
        if (!reset_n)
            buffer_select <= 1'b0;
        else if (last_sample)
            buffer_select <= ~buffer_select;
    end

endmodule
