module rar_reset_ctrl (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       reset_write,
    input  wire [1:0] reset_data,
    output reg        core_reset_n,
    output reg        capture_reset_n
);

    reg [3:0] reset_count;

    // core reset timer, also run out after rst_n so the core leaves reset
    // 16 cycles after the rest of the chip
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            core_reset_n <= 1'b0;
            reset_count <= 4'd0;
        end else if (reset_write & reset_data[0]) begin
            core_reset_n <= 1'b0;
            reset_count <= 4'd0;
        end else if (!core_reset_n) begin
            reset_count <= reset_count + 4'd1;
            if (reset_count == 4'd15)
                core_reset_n <= 1'b1;
        end
    end

    // capture hold
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            capture_reset_n <= 1'b1;
        else if (reset_write)
            capture_reset_n <= ~reset_data[1];
    end

endmodule
