module bus_out (
    input                 clk_core,
    input                 core_rst_n,
    input                 scan_en,
    input                 bus_ready,
    input      [1023:0]   word_data,
    input                 word_ready,
    input                 read_last,
    output reg [1023:0]   bus_data,
    output                bus_valid,
    output reg            hold,
    output reg            word_moved,
    output                output_busy
);

    reg           output_valid;
    wire [1023:0] skid_head;
    wire [2:0]    skid_load;
    reg  [1:0]    skid_count;
    reg  [1:0]    skid_write;
    reg  [2:0]    skid_read;
    wire          skid_empty;
    wire          arrive;
    wire          take;
    wire          bypass;
    wire          push;
    wire          pop;

    assign skid_empty = skid_count == 2'd0;
    assign arrive = word_ready & ~hold;
    assign take = ~output_valid | bus_ready;
    assign bypass = take & skid_empty & arrive;
    assign push = arrive & ~(take & skid_empty);
    assign pop = take & ~skid_empty;
    assign output_busy = output_valid | word_ready;

    // valid drops as soon as the reset is asserted, ahead of the next clock edge
    assign bus_valid = output_valid & core_rst_n;

    // output register
    // Its load enable is bus_ready straight from the port. The source select depends only on registers,
    // so the port reaches the 1,024 enables through a buffer tree and nothing else.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            output_valid <= 1'b0;
        end else if (take) begin
            output_valid <= ~skid_empty | arrive;
        end
    end

    always @(posedge clk_core) begin
        if (pop | bypass) begin
            bus_data <= skid_empty ? word_data : skid_head;
        end
    end

    // skid
    // Every arriving word is written at the write index. The index only moves when the word was not
    // taken straight into the output register, so the wide write enable never waits for bus_ready.
    // Each entry holds through one clock gate per slot column.
    assign skid_load[0] = arrive & (skid_write == 2'd0);
    assign skid_load[1] = arrive & (skid_write == 2'd1);
    assign skid_load[2] = arrive & (skid_write == 2'd2);

    genvar slot;
    genvar entry;
    genvar byte_index;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire [63:0] slot_word;
            wire [63:0] slot_head;

            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
                assign slot_word[8 * byte_index +: 8] = word_data[8 * (slot + 16 * byte_index) +: 8];
                assign skid_head[8 * (slot + 16 * byte_index) +: 8] = slot_head[8 * byte_index +: 8];
            end

            for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
                reg  [63:0] stored;
                wire        clk_entry;

                cell_clock_gate u_entry_gate (
                    .clk(clk_core),
                    .enable(skid_load[entry]),
                    .scan_enable(scan_en),
                    .gated_clk(clk_entry)
                );

                always @(posedge clk_entry) begin
                    stored <= slot_word;
                end
            end

            assign slot_head = ({64{skid_read[0]}} & g_entry[0].stored) | ({64{skid_read[1]}} & g_entry[1].stored) | ({64{skid_read[2]}} & g_entry[2].stored);
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            skid_count <= 2'd0;
            skid_write <= 2'd0;
            skid_read <= 3'b001;
        end else begin
            skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
            if (push) begin
                skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
            end
            if (pop) begin
                skid_read <= {skid_read[1:0], skid_read[2]};
            end
        end
    end

    // pipeline hold
    // The hold is set whenever the output register and the skid may hold four words after this edge,
    // counting no departure, so no word arrives while they are full. Words behind it stop in place.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            hold <= 1'b0;
            word_moved <= 1'b0;
        end else begin
            hold <= (skid_count == 2'd3) | ((skid_count == 2'd2) & arrive);
            word_moved <= output_valid & bus_ready;
        end
    end

    // skid never overflows
    always @(posedge clk_core) begin
        if (core_rst_n) begin
            assert (!(push & (skid_count == 2'd3)));
        end
    end

    // a word leaves five cycles after its last beat is read while ready stays high, and never otherwise
    always @(posedge clk_core) begin
        if (core_rst_n & $past(core_rst_n, 5) & $past(skid_empty, 5) & $past(bus_ready, 5) & $past(bus_ready, 4) & $past(bus_ready, 3) & $past(bus_ready, 2) & $past(bus_ready, 1)) begin
            assert ($past(read_last, 5) == $past(bypass, 1));
        end
    end

endmodule
