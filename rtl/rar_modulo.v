module rar_modulo (
    input  wire        clk,
    input  wire        load,
    input  wire        step,
    input  wire [12:0] value,
    input  wire [11:0] modulus,
    output wire [11:0] remainder
);

    reg [12:0] dividend;
    reg [12:0] partial;

    // restoring remainder, one dividend bit a step from the top
    // the remainder is complete after exactly 13 steps, and a further step would corrupt it
    wire [12:0] shifted = {partial[11:0], dividend[12]};
    wire [13:0] difference = {1'b0, shifted} - {2'b00, modulus};

    always @(posedge clk) begin
        if (load) begin
            dividend <= value;
            partial <= 13'd0;
        end else if (step) begin
            dividend <= dividend << 1;
            partial <= difference[13] ? shifted : difference[12:0];
        end
    end

    assign remainder = partial[11:0];

endmodule
