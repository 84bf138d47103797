module rar_rotator (
    input                   clk,
    input                   sample_first,
    input      signed [7:0] sample_i,
    input      signed [7:0] sample_q,
    input             [7:0] block_index,
    input            [15:0] frequency,
    output reg signed [7:0] rotated_i,
    output reg signed [7:0] rotated_q
);

    reg        [15:0] slot_frequency;
    reg               first_1;
    reg         [7:0] start_phase_1;
    reg signed  [7:0] i_1;
    reg signed  [7:0] q_1;
    reg        [15:0] phase_2;
    reg signed  [7:0] i_2;
    reg signed  [7:0] q_2;
    reg signed  [7:0] cos_3;
    reg signed  [7:0] sin_3;
    reg signed  [7:0] i_3;
    reg signed  [7:0] q_3;
    reg signed [15:0] ic_4;
    reg signed [15:0] qd_4;
    reg signed [15:0] qc_4;
    reg signed [15:0] id_4;

    wire        [7:0] start_phase = frequency[7:0] * block_index;
    wire signed [16:0] sum_i = ic_4 + qd_4;
    wire signed [16:0] sum_q = qc_4 - id_4;
    wire signed  [9:0] scaled_i = sum_i[16:7];
    wire signed  [9:0] scaled_q = sum_q[16:7];

    function [7:0] quarter_cosine;
        input [4:0] j;
        case (j)
            5'd0:    quarter_cosine = 8'd127;
            5'd1:    quarter_cosine = 8'd126;
            5'd2:    quarter_cosine = 8'd125;
            5'd3:    quarter_cosine = 8'd122;
            5'd4:    quarter_cosine = 8'd117;
            5'd5:    quarter_cosine = 8'd112;
            5'd6:    quarter_cosine = 8'd106;
            5'd7:    quarter_cosine = 8'd98;
            5'd8:    quarter_cosine = 8'd90;
            5'd9:    quarter_cosine = 8'd81;
            5'd10:   quarter_cosine = 8'd71;
            5'd11:   quarter_cosine = 8'd60;
            5'd12:   quarter_cosine = 8'd49;
            5'd13:   quarter_cosine = 8'd37;
            5'd14:   quarter_cosine = 8'd25;
            5'd15:   quarter_cosine = 8'd12;
            default: quarter_cosine = 8'd0;
        endcase
    endfunction

    function [7:0] cosine;
        input [5:0] k;
        case (k[5:4])
            2'd0:    cosine = quarter_cosine({1'b0, k[3:0]});
            2'd1:    cosine = 8'd0 - quarter_cosine(5'd16 - {1'b0, k[3:0]});
            2'd2:    cosine = 8'd0 - quarter_cosine({1'b0, k[3:0]});
            default: cosine = quarter_cosine(5'd16 - {1'b0, k[3:0]});
        endcase
    endfunction

    function [7:0] saturate;
        input signed [9:0] value;
        if (value > 10'sd127)
            saturate = 8'sd127;
        else if (value < -10'sd127)
            saturate = -8'sd127;
        else
            saturate = value[7:0];
    endfunction

    // slot frequency and start phase
    always @(posedge clk) begin
        if (sample_first)
            slot_frequency <= frequency;
        first_1 <= sample_first;
        start_phase_1 <= start_phase;
        i_1 <= sample_i;
        q_1 <= sample_q;
    end

    // phase accumulator
    always @(posedge clk) begin
        if (first_1)
            phase_2 <= {start_phase_1, 8'h00};
        else
            phase_2 <= phase_2 + slot_frequency;
        i_2 <= i_1;
        q_2 <= q_1;
    end

    // table lookup
    always @(posedge clk) begin
        cos_3 <= cosine(phase_2[15:10]);
        sin_3 <= cosine(phase_2[15:10] - 6'd16);
        i_3 <= i_2;
        q_3 <= q_2;
    end

    // products
    always @(posedge clk) begin
        ic_4 <= i_3 * cos_3;
        qd_4 <= q_3 * sin_3;
        qc_4 <= q_3 * cos_3;
        id_4 <= i_3 * sin_3;
    end

    // scale and saturate
    always @(posedge clk) begin
        rotated_i <= saturate(scaled_i);
        rotated_q <= saturate(scaled_q);
    end

endmodule
