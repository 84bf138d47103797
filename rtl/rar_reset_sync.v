module rar_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire bypass,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan takes the reset straight from the pad so that the tester controls it
    sg13g2_mux2_2 bypass_mux (
        .A0(stage2),
        .A1(reset_n),
        .S (bypass),
        .X (reset_n_out)
    );

endmodule
