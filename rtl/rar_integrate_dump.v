module rar_integrate_dump (
    input             clk,
    input             reset_n,
    input             slot_first,
    input             slot_last,
    input             dump,
    input       [7:0] rotated_i,
    input       [7:0] rotated_q,
    input      [13:0] start_i,
    input      [13:0] start_q,
    output reg        symbol_valid,
    output reg [13:0] symbol_i,
    output reg [13:0] symbol_q,
    output reg [13:0] final_i,
    output reg [13:0] final_q
);

    reg  [13:0] sum_i;
    reg  [13:0] sum_q;

    wire [13:0] base_i = slot_first ? start_i : sum_i;
    wire [13:0] base_q = slot_first ? start_q : sum_q;
    wire [13:0] total_i = base_i + {{6{rotated_i[7]}}, rotated_i};
    wire [13:0] total_q = base_q + {{6{rotated_q[7]}}, rotated_q};
    wire [13:0] kept_i = dump ? 14'd0 : total_i;
    wire [13:0] kept_q = dump ? 14'd0 : total_q;

    always @(posedge clk) begin
        sum_i <= kept_i;
        sum_q <= kept_q;
        if (dump) begin
            symbol_i <= total_i;
            symbol_q <= total_q;
        end
    end

    // write-back sums start at zero so that the init pass writes zeros
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_valid <= 1'b0;
            final_i <= 14'd0;
            final_q <= 14'd0;
        end else begin
            symbol_valid <= dump;
            if (slot_last) begin
                final_i <= kept_i;
                final_q <= kept_q;
            end
        end
    end

endmodule
