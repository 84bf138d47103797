module rar_fe_ctrl (
    input  wire       adc_clk,
    input  wire       reset_n,
    input  wire [6:0] fe_ctrl_core,
    input  wire       fe_update_toggle,
    input  wire       locked_core,
    input  wire       init_done_core,
    output reg  [6:0] fe_ctrl,
    output wire [1:0] fe_status
);

    reg update_reference;

    wire update_sync;

    // update handshake
    rar_sync #(
        .WIDTH(1)
    ) u_update_sync (
        .clk(adc_clk),
        .reset_n(reset_n),
        .d(fe_update_toggle),
        .q(update_sync)
    );

    always @(posedge adc_clk or negedge reset_n) begin
        if (!reset_n)
            update_reference <= 1'b0;
        else
            update_reference <= update_sync;
    end

    // fe_ctrl_core changed with the toggle and has been stable for two
    // adc_clk periods when the synchronized edge loads it
    always @(posedge adc_clk or negedge reset_n) begin
        if (!reset_n)
            fe_ctrl <= 7'd0;
        else if (update_sync ^ update_reference)
            fe_ctrl <= fe_ctrl_core;
    end

    // status
    rar_sync #(
        .WIDTH(2)
    ) u_status_sync (
        .clk(adc_clk),
        .reset_n(reset_n),
        .d({init_done_core, locked_core}),
        .q(fe_status)
    );

endmodule
