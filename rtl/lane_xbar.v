module lane_xbar #(
    parameter LANES = 16
) (
    input                     clk_core,
    input                     core_rst_n,
    input                     scan_en,
    input                     hold,
    input                     running,
    input                     start,
    input                     switch_taken,
    input                     read_issue,
    input      [3:0]          read_beat,
    input      [2:0]          cur_width,
    input      [4*LANES-1:0]  lane_map,
    input      [64*LANES-1:0] read_data,
    output     [1023:0]       word_data,
    output reg                word_ready,
    output                    pipe_busy
);

    // beat tokens through c1 to c3
    reg       valid1;
    reg       valid2;
    reg       valid3;
    reg [3:0] beat1;
    reg [3:0] beat2;
    reg [3:0] beat3;
    wire      last3;

    assign last3 = beat3 == (4'hF >> cur_width);
    assign pipe_busy = valid1 | valid2 | valid3;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            word_ready <= 1'b0;
        end else if (!hold) begin
            valid1 <= read_issue;
            valid2 <= valid1;
            valid3 <= valid2;
            word_ready <= valid3 & last3;
        end
    end

    always @(posedge clk_core) begin
        if (!hold) begin
            beat1 <= read_beat;
            beat2 <= beat1;
            beat3 <= beat2;
        end
    end

    // slot selects, logical lane j mod W
    wire [4:0] logical_mask;
    wire       slot_load;
    wire       assembly_load;
    wire       select_load;
    reg  [4:0] width_select;

    always @(posedge clk_core) begin
        width_select <= 5'd1 << cur_width;
    end

    assign logical_mask = (5'd1 << cur_width) - 5'd1;
    assign slot_load = valid2 & ~hold;
    assign assembly_load = valid3 & ~hold;

    // The width and map change while running only in a cycle with start or switch_taken high, or just
    // before a restart, so the selects load only then and while deskew is stopped.
    assign select_load = ~running | start | switch_taken;

    // The slot and assembly registers hold through clock gates, one per slot and one per byte.
    genvar slot_index;
    genvar byte_index;
    generate
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin : g_slot
            localparam [4:0] SLOT = slot_index;

            reg  [LANES-1:0] slot_select;
            reg  [63:0]      selected;
            reg  [63:0]      slot_word_n;
            wire [63:0]      slot_word;
            wire [LANES-1:0] select_decode;
            wire             clk_slot;
            wire             clk_select;
            integer          lane;

            // one-hot, so the 16:1 select is a single and-or tree
            assign select_decode = {{(LANES-1){1'b0}}, 1'b1} << lane_map[4 * (SLOT & logical_mask) +: 4];

            cell_clock_gate u_select_gate (
                .clk(clk_core),
                .enable(select_load),
                .scan_enable(scan_en),
                .gated_clk(clk_select)
            );

            always @(posedge clk_select) begin
                slot_select <= select_decode;
            end

            // every c2 select follows the present map and width
            always @(posedge clk_core) begin
                if (core_rst_n & slot_load) begin
                    assert (slot_select == select_decode);
                end
            end

            always @(*) begin
                selected = 64'd0;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    selected = selected | (read_data[64 * lane +: 64] & {64{slot_select[lane]}});
                end
            end

            // c2 broadcast and word select
            cell_clock_gate u_slot_gate (
                .clk(clk_core),
                .enable(slot_load),
                .scan_enable(scan_en),
                .gated_clk(clk_slot)
            );

            // slot and assembly registers hold complements, so their inverted flop outputs need no inverter
            assign slot_word = ~slot_word_n;

            always @(posedge clk_slot) begin
                slot_word_n <= ~selected;
            end

            // c3 symbol select by width, written in its own beat
            // Slot j byte t takes symbol p mod 8 of beat p / 8, where p = (j >> w) + (t << (4 - w)) at width code w.
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
                localparam [6:0] PLACE1 = (slot_index >> 0) + (byte_index << 4);
                localparam [6:0] PLACE2 = (slot_index >> 1) + (byte_index << 3);
                localparam [6:0] PLACE4 = (slot_index >> 2) + (byte_index << 2);
                localparam [6:0] PLACE8 = (slot_index >> 3) + (byte_index << 1);
                localparam [6:0] PLACE16 = (slot_index >> 4) + byte_index;
                localparam integer POSITION = slot_index + 16 * byte_index;
                localparam [3:0] BEAT1 = PLACE1[6:3];
                localparam [3:0] BEAT2 = PLACE2[6:3];
                localparam [3:0] BEAT4 = PLACE4[6:3];
                localparam [3:0] BEAT8 = PLACE8[6:3];
                localparam [3:0] BEAT16 = PLACE16[6:3];
                localparam [2:0] SYMBOL1 = PLACE1[2:0];
                localparam [2:0] SYMBOL2 = PLACE2[2:0];
                localparam [2:0] SYMBOL4 = PLACE4[2:0];
                localparam [2:0] SYMBOL8 = PLACE8[2:0];
                localparam [2:0] SYMBOL16 = PLACE16[2:0];

                reg  [7:0] symbol;
                reg        in_beat;
                reg  [7:0] assembly_n;
                wire       clk_byte;

                assign word_data[8 * POSITION +: 8] = ~assembly_n;

                always @(*) begin
                    symbol = ({8{width_select[0]}} & slot_word[8 * SYMBOL1 +: 8]) | ({8{width_select[1]}} & slot_word[8 * SYMBOL2 +: 8]) | ({8{width_select[2]}} & slot_word[8 * SYMBOL4 +: 8]) | ({8{width_select[3]}} & slot_word[8 * SYMBOL8 +: 8]) | ({8{width_select[4]}} & slot_word[8 * SYMBOL16 +: 8]);
                    in_beat = (width_select[0] & (beat3 == BEAT1)) | (width_select[1] & (beat3 == BEAT2)) | (width_select[2] & (beat3 == BEAT4)) | (width_select[3] & (beat3 == BEAT8)) | (width_select[4] & (beat3 == BEAT16));
                end

                cell_clock_gate u_byte_gate (
                    .clk(clk_core),
                    .enable(assembly_load & in_beat),
                    .scan_enable(scan_en),
                    .gated_clk(clk_byte)
                );

                always @(posedge clk_byte) begin
                    assembly_n <= ~symbol;
                end
            end
        end
    endgenerate

    // width and map steady while running, apart from the cycles that load the selects
    // A map change while running comes only with a restart, with c1 and c2 empty, and deskew stops at the
    // next edge, which opens the select gates before any read.
    always @(posedge clk_core) begin
        if (core_rst_n & $past(core_rst_n) & running) begin
            assert ((cur_width == $past(cur_width)) | start | switch_taken);
            assert ((lane_map == $past(lane_map)) | ~(valid1 | valid2 | read_issue));
        end
        if (core_rst_n & $past(core_rst_n & running, 1) & $past(core_rst_n, 2) & ($past(lane_map, 1) != $past(lane_map, 2))) begin
            assert (!running);
        end
    end

endmodule
