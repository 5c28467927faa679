module lane_front (
    input             clk_pclk_lane,
    input             clk_pclk,
    input             pclk_rst_n,
    input      [63:0] pipe_rx_data,
    input             pipe_rx_valid,
    input      [2:0]  pipe_rx_status,
    input             pipe_rx_elec_idle,
    input             pclk_lane_en,
    input      [2:0]  logical_lane,
    input             counter_clear,
    output reg        elec_idle_q,
    output reg        write_valid,
    output     [63:0] write_data,
    output            record_push,
    output     [7:0]  record_seq,
    output            record_switch,
    output     [2:0]  record_width,
    output reg [15:0] error_count,
    output reg [15:0] idle_count
);

    localparam [22:0] POLYNOMIAL = 23'h210125;

    // state of the descrambler after a number of steps, as one mask of start bits per state bit
    function [528:0] lfsr_matrix;
        input integer steps;
        integer step;
        integer row;
        reg [22:0] feedback;
        begin
            for (row = 0; row < 23; row = row + 1) begin
                lfsr_matrix[row * 23 +: 23] = 23'd1 << row;
            end
            for (step = 0; step < steps; step = step + 1) begin
                feedback = lfsr_matrix[22 * 23 +: 23];
                for (row = 22; row > 0; row = row - 1) begin
                    lfsr_matrix[row * 23 +: 23] = lfsr_matrix[(row - 1) * 23 +: 23] ^ (POLYNOMIAL[row] ? feedback : 23'd0);
                end
                lfsr_matrix[22:0] = POLYNOMIAL[0] ? feedback : 23'd0;
            end
        end
    endfunction

    // input register
    reg [63:0] rx_data;
    reg        rx_valid;
    reg [2:0]  rx_status;

    always @(posedge clk_pclk_lane) begin
        if (!pclk_rst_n) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= pipe_rx_valid;
        end
    end

    always @(posedge clk_pclk_lane) begin
        rx_data <= pipe_rx_data;
        rx_status <= pipe_rx_status;
    end

    always @(posedge clk_pclk) begin
        if (!pclk_rst_n) begin
            elec_idle_q <= 1'b1;
        end else begin
            elec_idle_q <= pipe_rx_elec_idle;
        end
    end

    // ordered sets on the raw word
    wire is_skip;
    wire is_marker;
    wire is_data;

    assign is_skip = rx_data == {8{8'hAA}};
    assign is_marker = (rx_data[31:0] == 32'h4B3C2D1E) & (rx_data[47:44] == 4'd0) & (rx_data[55:48] == ~rx_data[39:32]) & (rx_data[63:56] == ~rx_data[47:40]);
    assign is_data = rx_valid & ~is_skip & ~is_marker;

    // The input register keeps its word while the lane's clock is stopped. A marker held there since before
    // the stop is not pushed when the clock restarts, so no record taken before a sleep arrives after it.
    reg  rx_fresh;
    wire marker_taken;

    always @(posedge clk_pclk) begin
        if (!pclk_rst_n) begin
            rx_fresh <= 1'b1;
        end else begin
            rx_fresh <= pclk_lane_en;
        end
    end

    assign marker_taken = rx_valid & is_marker;
    assign record_push = marker_taken & rx_fresh;
    assign record_seq = rx_data[39:32];
    assign record_switch = rx_data[40];
    assign record_width = rx_data[43:41];

    // descrambler
    reg  [22:0] scrambler;
    reg  [22:0] seed;
    wire [63:0] keystream;
    wire [22:0] scrambler_next;

    always @(*) begin
        case (logical_lane)
            3'd0: seed = 23'h1DBFBC;
            3'd1: seed = 23'h0607BB;
            3'd2: seed = 23'h1EC760;
            3'd3: seed = 23'h18C0DB;
            3'd4: seed = 23'h010F12;
            3'd5: seed = 23'h19CFC9;
            3'd6: seed = 23'h0277CE;
            default: seed = 23'h1BB807;
        endcase
    end

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_key
            localparam [528:0] MATRIX = lfsr_matrix(index);
            assign keystream[index] = ^(scrambler & MATRIX[22 * 23 +: 23]);
        end
        for (index = 0; index < 23; index = index + 1) begin : g_next
            localparam [528:0] MATRIX = lfsr_matrix(64);
            assign scrambler_next[index] = ^(scrambler & MATRIX[index * 23 +: 23]);
        end
    endgenerate

    always @(posedge clk_pclk_lane) begin
        if (!pclk_rst_n) begin
            scrambler <= 23'd0;
        end else if (marker_taken) begin
            scrambler <= seed;
        end else if (is_data) begin
            scrambler <= scrambler_next;
        end
    end

    // fifo write word
    always @(posedge clk_pclk_lane) begin
        if (!pclk_rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= is_data;
        end
    end

    // The word is stored as its complement. The flops have only an inverted output, so this drops the
    // inverter that would follow each of them.
    reg [63:0] write_data_n;

    assign write_data = ~write_data_n;

    always @(posedge clk_pclk_lane) begin
        if (is_data) begin
            write_data_n <= ~(rx_data ^ keystream);
        end
    end

    // error and idle counters
    reg  [3:0]  zero_symbols;
    wire [16:0] error_sum;
    wire [16:0] idle_sum;
    wire [15:0] error_base;
    wire [15:0] idle_base;
    integer     symbol;

    always @(*) begin
        zero_symbols = 4'd0;
        for (symbol = 0; symbol < 8; symbol = symbol + 1) begin
            zero_symbols = zero_symbols + {3'd0, write_data[symbol * 8 +: 8] == 8'd0};
        end
    end

    assign error_base = counter_clear ? 16'd0 : error_count;
    assign idle_base = counter_clear ? 16'd0 : idle_count;
    assign error_sum = {1'b0, error_base} + {16'd0, rx_valid & (rx_status != 3'd0)};
    assign idle_sum = {1'b0, idle_base} + {13'd0, write_valid ? zero_symbols : 4'd0};

    always @(posedge clk_pclk_lane) begin
        if (!pclk_rst_n) begin
            error_count <= 16'd0;
            idle_count <= 16'd0;
        end else begin
            error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
            idle_count <= idle_sum[16] ? 16'hFFFF : idle_sum[15:0];
        end
    end

    // a lane resets with its domain even while its clock gate is closed for P1
    always @(posedge clk_pclk) begin
        if (!pclk_rst_n & !$past(pclk_rst_n) & !$past(pclk_rst_n, 2)) begin
            assert ((error_count == 16'd0) & (idle_count == 16'd0) & ~write_valid & ~rx_valid & (scrambler == 23'd0));
        end
    end

endmodule
