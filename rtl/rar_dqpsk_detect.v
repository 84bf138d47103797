module rar_dqpsk_detect (
    input             clk,
    input             reset_n,
    input             slot_first,
    input             slot_last,
    input             symbol_valid,
    input      [13:0] symbol_i,
    input      [13:0] symbol_q,
    input       [1:0] start_quadrant,
    output reg        hard_valid,
    output reg  [1:0] hard_symbol,
    output reg [13:0] soft_i,
    output reg [13:0] soft_q,
    output reg  [1:0] final_quadrant
);

    reg  [1:0] previous;

    wire [1:0] reference = slot_first ? start_quadrant : previous;
    wire [1:0] quadrant = {symbol_q[13], symbol_i[13] ^ symbol_q[13]};
    wire [1:0] updated = symbol_valid ? quadrant : reference;
    wire [13:0] minus_i = 14'd0 - symbol_i;
    wire [13:0] minus_q = 14'd0 - symbol_q;

    always @(posedge clk) begin
        previous <= updated;
        if (symbol_valid) begin
            hard_symbol <= quadrant - reference;
            case (reference)
                2'd0: begin
                    soft_i <= symbol_i;
                    soft_q <= symbol_q;
                end
                2'd1: begin
                    soft_i <= symbol_q;
                    soft_q <= minus_i;
                end
                2'd2: begin
                    soft_i <= minus_i;
                    soft_q <= minus_q;
                end
                default: begin
                    soft_i <= minus_q;
                    soft_q <= symbol_i;
                end
            endcase
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hard_valid <= 1'b0;
            final_quadrant <= 2'd0;
        end else begin
            hard_valid <= symbol_valid;
            if (slot_last)
                final_quadrant <= updated;
        end
    end

endmodule
