module rar_metric_combiner #(
    parameter LANES = 6
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               init_busy,
    input  wire [LANES-1:0]   result_valid,
    input  wire [LANES*6-1:0] result_slot,
    input  wire [LANES-1:0]   result_bin,
    input  wire [LANES*6-1:0] result_magnitude,
    output wire               bank_enable,
    output wire               bank_write,
    output wire [8:0]         bank_address,
    output wire [63:0]        bank_wdata,
    output wire [63:0]        bank_mask,
    input  wire               active_bank,
    input  wire [63:0]        bank_rdata0,
    input  wire [63:0]        bank_rdata1,
    output wire               idle
);

    localparam [2:0] LAST_LANE = LANES - 1;

    reg  [LANES-1:0]    head_valid;
    reg  [LANES-1:0]    tail_valid;
    reg  [LANES*13-1:0] head_entry;
    reg  [LANES*13-1:0] tail_entry;
    reg  [2:0]          last_lane;
    reg  [8:0]          init_row;

    reg                 read_valid;
    reg  [8:0]          read_row;
    reg                 read_bin;
    reg                 read_bank;
    reg  [5:0]          read_magnitude;
    reg                 capture_valid;
    reg  [8:0]          capture_row;
    reg                 capture_bin;
    reg  [3:0]          capture_select;
    reg  [5:0]          capture_magnitude;
    reg                 write_valid;
    reg  [8:0]          write_row;
    reg                 write_bin;
    reg  [31:0]         write_sum;

    reg                 grant_valid;
    reg  [2:0]          grant_lane;
    reg  [LANES-1:0]    grant;
    reg  [12:0]         grant_entry;
    integer             offset;
    integer             candidate;

    // round robin, never into a write cycle
    always @* begin
        grant_valid = 1'b0;
        grant_lane = 3'd0;
        for (offset = LANES; offset >= 1; offset = offset - 1) begin
            candidate = offset + {29'd0, last_lane};
            if (candidate >= LANES)
                candidate = candidate - LANES;
            if (head_valid[candidate]) begin
                grant_valid = 1'b1;
                grant_lane = candidate[2:0];
            end
        end
        if (write_valid | init_busy)
            grant_valid = 1'b0;
        grant = {LANES{1'b0}};
        grant[grant_lane] = grant_valid;
        grant_entry = head_entry[grant_lane*13 +: 13];
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            last_lane <= LAST_LANE;
        else if (grant_valid)
            last_lane <= grant_lane;
    end

    // two-entry queue per lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : queue
            wire [12:0] incoming = {result_slot[lane*6 +: 6], result_bin[lane], result_magnitude[lane*6 +: 6]};
            wire        push = result_valid[lane];
            wire        pop = grant[lane];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    head_valid[lane] <= 1'b0;
                    tail_valid[lane] <= 1'b0;
                    head_entry[lane*13 +: 13] <= 13'd0;
                    tail_entry[lane*13 +: 13] <= 13'd0;
                end else begin
                    assert (!(push & tail_valid[lane] & !pop));
                    if (pop) begin
                        head_valid[lane] <= tail_valid[lane] | push;
                        head_entry[lane*13 +: 13] <= tail_valid[lane] ? tail_entry[lane*13 +: 13] : incoming;
                        tail_valid[lane] <= tail_valid[lane] & push;
                        if (tail_valid[lane])
                            tail_entry[lane*13 +: 13] <= incoming;
                    end else if (push) begin
                        if (head_valid[lane]) begin
                            tail_valid[lane] <= 1'b1;
                            tail_entry[lane*13 +: 13] <= incoming;
                        end else begin
                            head_valid[lane] <= 1'b1;
                            head_entry[lane*13 +: 13] <= incoming;
                        end
                    end
                end
            end
        end
    endgenerate

    // read, capture and sum stages
    // the bank and bin selects are registered one-hot, so the read word passes a single
    // and-or level before the adder
    wire [31:0] current_sum = ({32{capture_select[0]}} & bank_rdata0[31:0])
                            | ({32{capture_select[1]}} & bank_rdata0[63:32])
                            | ({32{capture_select[2]}} & bank_rdata1[31:0])
                            | ({32{capture_select[3]}} & bank_rdata1[63:32]);
    wire [32:0] raw_sum = {1'b0, current_sum} + {27'd0, capture_magnitude};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_row <= 9'd0;
            read_bin <= 1'b0;
            read_bank <= 1'b0;
            read_magnitude <= 6'd0;
            capture_valid <= 1'b0;
            capture_row <= 9'd0;
            capture_bin <= 1'b0;
            capture_select <= 4'd0;
            capture_magnitude <= 6'd0;
            write_valid <= 1'b0;
            write_row <= 9'd0;
            write_bin <= 1'b0;
            write_sum <= 32'd0;
        end else begin
            read_valid <= grant_valid;
            read_row <= {grant_lane, grant_entry[12:7]};
            read_bin <= grant_entry[6];
            read_bank <= active_bank;
            read_magnitude <= grant_entry[5:0];
            capture_valid <= read_valid;
            capture_row <= read_row;
            capture_bin <= read_bin;
            capture_select <= {read_bank & read_bin, read_bank & ~read_bin, ~read_bank & read_bin, ~read_bank & ~read_bin};
            capture_magnitude <= read_magnitude;
            write_valid <= capture_valid;
            write_row <= capture_row;
            write_bin <= capture_bin;
            write_sum <= raw_sum[32] ? 32'hFFFF_FFFF : raw_sum[31:0];
        end
    end

    // initialization pass
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            init_row <= 9'd0;
        else if (init_busy)
            init_row <= init_row + 9'd1;
    end

    // bank port
    assign bank_enable = init_busy | write_valid | grant_valid;
    assign bank_write = init_busy | write_valid;
    assign bank_address = init_busy ? init_row : write_valid ? write_row : {grant_lane, grant_entry[12:7]};
    assign bank_wdata = init_busy ? 64'd0 : {write_sum, write_sum};
    assign bank_mask = init_busy ? {64{1'b1}} : write_bin ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    assign idle = ~(|head_valid) & ~read_valid & ~capture_valid & ~write_valid;

    // write-back latency check
    // these registers feed only the assertion, so synthesis drops them once it ignores assertions.
    // a result that waits behind its own lane's queued one is contended, so the check skips it too.
    reg [3:0]  probe_valid;
    reg [35:0] probe_row;
    reg [8:0]  loaded_row;
    reg        loaded_alone;
    integer    index;

    always @* begin
        loaded_alone = 1'b0;
        loaded_row = 9'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            if (result_valid == ({{(LANES-1){1'b0}}, 1'b1} << index) && head_valid == {LANES{1'b0}}) begin
                loaded_alone = 1'b1;
                loaded_row = {index[2:0], result_slot[index*6 +: 6]};
            end
        end
        if (capture_valid | init_busy)
            loaded_alone = 1'b0;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            probe_valid <= 4'd0;
            probe_row <= 36'd0;
        end else begin
            if (probe_valid[3])
                assert (bank_write && !init_busy && bank_address == probe_row[35:27]);
            probe_valid <= {probe_valid[2:0], loaded_alone};
            probe_row <= {probe_row[26:0], loaded_row};
        end
    end

endmodule
