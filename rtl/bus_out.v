module bus_out (
    input               clk_core,
    input               core_rst_n,
    input               core_rst_async_n,
    input               scan_en,
    input               bus_ready,
    input      [1023:0] word_data,
    input               word_ready,
    input               read_last,
    output     [1023:0] bus_data,
    output              bus_valid,
    output reg          hold,
    output reg          word_moved,
    output              output_busy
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
    (* keep *) wire has_word;
    (* keep *) wire load_idle;

    assign skid_empty = skid_count == 2'd0;
    assign arrive = word_ready & ~hold;
    assign take = ~output_valid | bus_ready;
    assign bypass = take & skid_empty & arrive;
    assign push = arrive & ~(take & skid_empty);
    assign pop = take & ~skid_empty;
    assign output_busy = output_valid | word_ready;

    // output register loads
    // The register loads when it is empty and a word is there (load_idle), or when bus_ready is high and
    // a word is there (has_word). Both come from registers alone.
    assign has_word = ~skid_empty | arrive;
    assign load_idle = ~output_valid & has_word;

    // bus_valid takes the reset pin itself, so it falls at the assertion without the core reset tree in
    // the output budget. output_valid is cleared long before the pin is released.
    assign bus_valid = output_valid & core_rst_async_n;

    // next state with bus_ready high and low
    // Each pair is formed from registers alone, and bus_ready picks one in the last gate before the flop.
    wire       push_ready;
    wire       push_stall;
    wire       pop_ready;
    wire       pop_stall;
    wire [1:0] write_step;
    wire [2:0] read_step;

    (* keep *) wire       valid_ready;
    (* keep *) wire       valid_stall;
    (* keep *) wire [1:0] count_ready;
    (* keep *) wire [1:0] count_stall;
    (* keep *) wire [1:0] write_ready;
    (* keep *) wire [1:0] write_stall;
    (* keep *) wire [2:0] read_ready;
    (* keep *) wire [2:0] read_stall;

    assign push_ready = arrive & ~skid_empty;
    assign push_stall = arrive & (output_valid | ~skid_empty);
    assign pop_ready = ~skid_empty;
    assign pop_stall = ~output_valid & ~skid_empty;
    assign write_step = (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
    assign read_step = {skid_read[1:0], skid_read[2]};

    assign valid_ready = core_rst_n & has_word;
    assign valid_stall = core_rst_n & (output_valid | has_word);
    assign count_ready = core_rst_n ? skid_count + {1'b0, push_ready} - {1'b0, pop_ready} : 2'd0;
    assign count_stall = core_rst_n ? skid_count + {1'b0, push_stall} - {1'b0, pop_stall} : 2'd0;
    assign write_ready = !core_rst_n ? 2'd0 : push_ready ? write_step : skid_write;
    assign write_stall = !core_rst_n ? 2'd0 : push_stall ? write_step : skid_write;
    assign read_ready = !core_rst_n ? 3'b001 : pop_ready ? read_step : skid_read;
    assign read_stall = !core_rst_n ? 3'b001 : pop_stall ? read_step : skid_read;

    always @(posedge clk_core) begin
        output_valid <= bus_ready ? valid_ready : valid_stall;
        skid_count <= bus_ready ? count_ready : count_stall;
        skid_write <= bus_ready ? write_ready : write_stall;
        skid_read <= bus_ready ? read_ready : read_stall;
    end

    // skid
    // An arriving word is written at the write index unless the output register and the skid are both
    // empty, when it is taken straight in whatever bus_ready does. The index only moves when the word was
    // not taken straight into the output register, so the wide write enable never waits for bus_ready.
    // Each entry holds through one clock gate per slot column.
    wire skid_write_needed;

    assign skid_write_needed = arrive & (output_valid | ~skid_empty);
    assign skid_load[0] = skid_write_needed & (skid_write == 2'd0);
    assign skid_load[1] = skid_write_needed & (skid_write == 2'd1);
    assign skid_load[2] = skid_write_needed & (skid_write == 2'd2);

    genvar slot;
    genvar entry;
    genvar byte_index;
    genvar half;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire [63:0] slot_word;
            wire [63:0] slot_head;
            wire [63:0] slot_next;
            wire [63:0] slot_out;

            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
                assign slot_word[8 * byte_index +: 8] = word_data[8 * (slot + 16 * byte_index) +: 8];
                assign skid_head[8 * (slot + 16 * byte_index) +: 8] = slot_head[8 * byte_index +: 8];
                assign bus_data[8 * (slot + 16 * byte_index) +: 8] = slot_out[8 * byte_index +: 8];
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
            assign slot_next = skid_empty ? slot_word : slot_head;

            // output register, two groups of 32 bits per slot
            // Each group forms its own load from bus_ready in the last gate before its select, so bus_ready
            // reaches the 1,024 flops through a tree of 32 branches and nothing else. Each group's clock gate
            // takes has_word, which comes from registers alone and is high whenever the load can be.
            for (half = 0; half < 2; half = half + 1) begin : g_half
                (* dont_touch *) wire load;
                reg  [31:0] held_n;
                wire        clk_held;

                assign load = load_idle | (bus_ready & has_word);

                // complement stored, so the inverted flop output drives the pin
                assign slot_out[32 * half +: 32] = ~held_n;

                cell_clock_gate u_held_gate (
                    .clk(clk_core),
                    .enable(has_word),
                    .scan_enable(scan_en),
                    .gated_clk(clk_held)
                );

                always @(posedge clk_held) begin
                    if (load) begin
                        held_n <= ~slot_next[32 * half +: 32];
                    end
                end
            end
        end
    endgenerate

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

    // skid never overflows, and a word kept out of it goes straight to the output register
    always @(posedge clk_core) begin
        if (core_rst_n) begin
            assert (!(push & (skid_count == 2'd3)));
            assert (!(arrive & ~skid_write_needed) | bypass);
        end
    end

    // the skid is empty whenever the output register is, one cycle after reset
    always @(posedge clk_core) begin
        if (core_rst_n & $past(core_rst_n)) begin
            assert (output_valid | skid_empty);
        end
    end

    // a word leaves five cycles after its last beat is read while ready stays high, and never otherwise
    always @(posedge clk_core) begin
        if (core_rst_n & $past(core_rst_n, 5) & $past(skid_empty, 5) & $past(bus_ready, 5) & $past(bus_ready, 4) & $past(bus_ready, 3) & $past(bus_ready, 2) & $past(bus_ready, 1)) begin
            assert ($past(read_last, 5) == $past(bypass, 1));
        end
    end

endmodule
