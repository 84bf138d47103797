module rar_spi_slave (
    input  wire        spi_clk,
    input  wire        reset_n,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,
    output reg         request_toggle,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    input  wire [31:0] read_data
);

    localparam [7:0] COMMAND_WRITE = 8'h01;
    localparam [7:0] COMMAND_READ = 8'h02;

    reg [5:0]  bit_count;
    reg [46:0] shift;
    reg        command_write;
    reg        command_read;

    wire [7:0]  command = {shift[6:0], spi_mosi};
    wire [15:0] read_address = {shift[14:0], spi_mosi};
    wire [15:0] write_address = shift[46:31];
    wire [31:0] write_data = {shift[30:0], spi_mosi};

    wire command_end = bit_count == 6'd7;
    wire read_request = command_read & (bit_count == 6'd23);
    wire write_request = command_write & (bit_count == 6'd55);
    wire read_load = command_read & (bit_count == 6'd31);
    wire read_shift = command_read & (bit_count > 6'd31) & (bit_count < 6'd63);

    // frame state, held in reset while spi_cs_n is high
    always @(posedge spi_clk or posedge spi_cs_n) begin
        if (spi_cs_n) begin
            bit_count <= 6'd0;
            shift <= 47'd0;
            command_write <= 1'b0;
            command_read <= 1'b0;
            spi_miso <= 1'b0;
        end else begin
            if (bit_count != 6'd63)
                bit_count <= bit_count + 6'd1;

            if (read_load)
                shift[30:0] <= read_data[30:0];
            else
                shift <= {shift[45:0], spi_mosi};

            if (command_end) begin
                command_write <= command == COMMAND_WRITE;
                command_read <= command == COMMAND_READ;
            end

            // read data leaves one rising edge ahead of the host's sample
            if (read_load)
                spi_miso <= read_data[31];
            else if (read_shift)
                spi_miso <= shift[30];
            else
                spi_miso <= 1'b0;
        end
    end

    // held request, cleared by rst_n only so a frame end can never repeat it
    always @(posedge spi_clk or negedge reset_n) begin
        if (!reset_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 16'd0;
            request_data <= 32'd0;
        end else if (read_request) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= read_address;
        end else if (write_request) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_address <= write_address;
            request_data <= write_data;
        end
    end

endmodule
