module rar_uw_correlator (
    input             clk,
    input             reset_n,
    input             slot_first,
    input             slot_last,
    input             hard_valid,
    input       [1:0] hard_symbol,
    input      [29:0] start_history,
    input       [3:0] start_count,
    input      [31:0] uw,
    output reg        correlation_valid,
    output reg        correlated,
    output reg  [5:0] magnitude,
    output reg  [1:0] quadrant,
    output reg [29:0] final_history,
    output reg  [3:0] final_count
);

    reg  [29:0] history;
    reg   [3:0] count;
    reg         valid_8;
    reg         correlated_8;
    reg   [4:0] plus_re_8;
    reg   [4:0] plus_im_8;
    reg   [4:0] minus_re_8;
    reg   [4:0] minus_im_8;

    wire [29:0] current_history = slot_first ? start_history : history;
    wire  [3:0] current_count = slot_first ? start_count : count;
    wire [29:0] next_history = hard_valid ? {current_history[27:0], hard_symbol} : current_history;
    wire  [3:0] next_count = (hard_valid && current_count != 4'd15) ? current_count + 4'd1 : current_count;

    // terms against the unique word
    reg   [1:0] term;
    reg   [4:0] plus_re;
    reg   [4:0] plus_im;
    reg   [4:0] minus_re;
    reg   [4:0] minus_im;
    integer k;

    always @(*) begin
        plus_re = 5'd0;
        plus_im = 5'd0;
        minus_re = 5'd0;
        minus_im = 5'd0;
        for (k = 0; k < 16; k = k + 1) begin
            if (k == 15)
                term = hard_symbol - uw[31:30];
            else
                term = current_history[29 - 2 * k -: 2] - uw[2 * k +: 2];
            plus_re = plus_re + {4'd0, term == 2'd0};
            plus_im = plus_im + {4'd0, term == 2'd1};
            minus_re = minus_re + {4'd0, term == 2'd2};
            minus_im = minus_im + {4'd0, term == 2'd3};
        end
    end

    // magnitude 2 max + min
    wire [5:0] re = {1'b0, plus_re_8} - {1'b0, minus_re_8};
    wire [5:0] im = {1'b0, plus_im_8} - {1'b0, minus_im_8};
    wire [4:0] abs_re = re[5] ? 5'd0 - re[4:0] : re[4:0];
    wire [4:0] abs_im = im[5] ? 5'd0 - im[4:0] : im[4:0];
    wire [4:0] larger = (abs_re > abs_im) ? abs_re : abs_im;
    wire [4:0] smaller = (abs_re > abs_im) ? abs_im : abs_re;

    // quadrant of re + j im, ties on the real axis
    wire [1:0] nearest_axis = (abs_re >= abs_im) ? (re[5] ? 2'd2 : 2'd0) : (im[5] ? 2'd3 : 2'd1);

    always @(posedge clk) begin
        history <= next_history;
        count <= next_count;
        if (hard_valid) begin
            plus_re_8 <= plus_re;
            plus_im_8 <= plus_im;
            minus_re_8 <= minus_re;
            minus_im_8 <= minus_im;
        end
        if (valid_8) begin
            magnitude <= {larger, 1'b0} + {1'b0, smaller};
            quadrant <= nearest_axis;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_8 <= 1'b0;
            correlated_8 <= 1'b0;
            correlation_valid <= 1'b0;
            correlated <= 1'b0;
            final_history <= 30'd0;
            final_count <= 4'd0;
        end else begin
            valid_8 <= hard_valid;
            correlated_8 <= hard_valid && current_count == 4'd15;
            correlation_valid <= valid_8;
            correlated <= correlated_8;
            if (slot_last) begin
                final_history <= next_history;
                final_count <= next_count;
            end
        end
    end

endmodule
