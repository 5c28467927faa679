module deskew_ctrl #(
    parameter LANES = 16
) (
    input                    clk_core,
    input                    core_rst_n,
    input                    restart,
    input                    pclk_down_core,
    input      [LANES-1:0]   awake_lanes,
    input      [LANES-1:0]   retrain_lanes,
    input      [4*LANES-1:0] lane_map,
    input                    hold,
    input                    pipe_busy,
    input                    output_busy,

    input      [LANES-1:0]   lane_readable1,
    input      [LANES-1:0]   lane_readable2,
    input      [LANES-1:0]   lane_readable3,
    input      [LANES-1:0]   lane_unread,
    input      [LANES-1:0]   lane_overflow_flag,
    input      [LANES-1:0]   lane_at_marker,
    input      [LANES-1:0]   lane_at_switch,
    input      [LANES-1:0]   lane_parked,
    input      [LANES-1:0]   lane_head_valid,
    input      [8*LANES-1:0] lane_head_seq,
    input      [3*LANES-1:0] lane_head_width,
    input      [LANES-1:0]   lane_record_arrive,

    output reg               flush,
    output reg               running,
    output reg               hunting,
    output reg               start,
    output reg               switch_take,
    output reg               marker_pass,
    output reg               read_enable,
    output reg [LANES-1:0]   lane_active,
    output     [LANES-1:0]   core_lane_en,

    output                   read_issue,
    output reg [3:0]         read_beat,
    output                   read_last,

    output                   link_up,
    output reg [2:0]         cur_width,
    output reg               switch_taken,
    output reg [2:0]         switch_width,
    output     [LANES-1:0]   lane_marker,
    output reg [LANES-1:0]   lane_overflow,
    output reg               read_empty
);

    localparam [2:0] STATE_FLUSH = 3'd0;
    localparam [2:0] STATE_HUNT = 3'd1;
    localparam [2:0] STATE_RUN = 3'd2;
    localparam [2:0] STATE_DECODE = 3'd3;
    localparam [2:0] STATE_SWITCH = 3'd4;
    localparam [2:0] STATE_ALIGN = 3'd5;

    reg [2:0] state;
    reg [1:0] flush_count;
    reg [1:0] settle_count;

    // physical lanes of each width
    reg  [LANES-1:0] lane_match [0:LANES-1];
    wire [LANES-1:0] active_decode;
    wire [LANES-1:0] new_active_decode;
    reg  [2:0]       new_width;
    reg  [LANES-1:0] new_active;
    wire [2:0]       lane_width;
    wire [15:0]      width_mask;
    wire [15:0]      new_width_mask;
    integer          physical;
    integer          logical;

    always @(*) begin
        for (physical = 0; physical < LANES; physical = physical + 1) begin
            for (logical = 0; logical < LANES; logical = logical + 1) begin
                lane_match[physical][logical] = {28'd0, lane_map[4 * logical +: 4]} == physical;
            end
        end
    end

    assign width_mask = ~(16'hFFFF << (5'd1 << lane_width));
    assign new_width_mask = ~(16'hFFFF << (5'd1 << new_width));

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_decode
            assign active_decode[lane] = |(lane_match[lane] & width_mask[LANES-1:0]);
            assign new_active_decode[lane] = |(lane_match[lane] & new_width_mask[LANES-1:0]);
        end
    endgenerate

    // reference lane carries logical lane 0
    wire [3:0]       reference;
    reg              reference_valid;
    reg  [7:0]       reference_seq;
    reg  [2:0]       reference_width;
    reg  [LANES-1:0] needed;

    assign reference = lane_map[3:0];

    // lanes that deskew waits for
    // Registered beside the lane set, so the 16-lane trees below start at a local flop rather than at the
    // controller's awake_lanes. awake_lanes is seen one cycle late here. It changes only for lanes outside
    // the active set, within the three settle cycles after a switch, or in the cycle before a restart.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            needed <= {LANES{1'b0}};
        end else begin
            needed <= active_decode & awake_lanes;
        end
    end

    // until deskew starts, the lane set follows the width in the reference lane's newest marker
    assign lane_width = running ? cur_width : reference_width;

    always @(posedge clk_core) begin
        reference_valid <= lane_head_valid[reference];
        reference_seq <= lane_head_seq[8 * reference +: 8];
        reference_width <= lane_head_width[3 * reference +: 3];
    end

    // common marker search
    // A lane in a retrain's sleep or wait never matches, so deskew cannot start on a width that needs it
    // until the restart that ends the wait. It still takes AMs until its clock stops, and again within
    // the electrical idle mask.
    reg  [LANES-1:0] seq_match;
    wire             start_ready;
    integer          index;

    always @(posedge clk_core) begin
        for (index = 0; index < LANES; index = index + 1) begin
            seq_match[index] <= lane_head_valid[index] & reference_valid & ~retrain_lanes[index] &
                                (lane_head_seq[8 * index +: 8] == reference_seq);
        end
    end

    assign start_ready = (&(seq_match | ~needed)) & (|(seq_match & needed));

    // switch point and woken lanes
    reg  switch_here;
    wire switch_reached;
    wire woken_ready;
    wire switch_done;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            switch_here <= 1'b0;
        end else begin
            switch_here <= (&(lane_at_switch | ~needed)) & (|needed) & (settle_count == 2'd0);
        end
    end

    assign switch_reached = (state == STATE_RUN) & switch_here & (settle_count == 2'd0);
    assign woken_ready = &(~new_active | lane_active | lane_parked);
    assign switch_done = (state == STATE_SWITCH) & woken_ready & ~pipe_busy;

    // markers passed together
    // The lane flags take two cycles to show a released record, so a pass is not repeated within them.
    reg pass_recent;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            marker_pass <= 1'b0;
            pass_recent <= 1'b0;
        end else begin
            marker_pass <= (state == STATE_RUN) & (settle_count == 2'd0) & ~marker_pass & ~pass_recent & (&(lane_at_marker | ~needed)) & (|needed);
            pass_recent <= marker_pass;
        end
    end

    // markers out of step
    // A lane with a word to read but no record at its read pointer, while another lane stands at its
    // record, has lost or gained a marker. Its record would have arrived before that word.
    reg misaligned;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            misaligned <= 1'b0;
        end else begin
            misaligned <= (state == STATE_RUN) & (settle_count == 2'd0) & ~marker_pass & ~pass_recent & (|(lane_at_marker & needed)) & (|(lane_unread & ~lane_at_marker & needed));
        end
    end

    // restart causes
    wire lane_fault;
    wire width_fault;
    wire restart_now;

    assign lane_fault = (running & (|(lane_overflow_flag & needed))) | misaligned;
    assign width_fault = (state == STATE_SWITCH) & (new_width > 3'd4);
    assign restart_now = restart | pclk_down_core | lane_fault | width_fault;

    // deskew state
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_FLUSH: begin
                if ((flush_count == 2'd0) & ~pclk_down_core) begin
                    state_next = STATE_HUNT;
                end
            end
            STATE_HUNT: begin
                if (start_ready) begin
                    state_next = STATE_ALIGN;
                end
            end
            STATE_ALIGN: begin
                if (settle_count == 2'd0) begin
                    state_next = start_ready ? STATE_RUN : STATE_HUNT;
                end
            end
            STATE_RUN: begin
                if (switch_reached) begin
                    state_next = STATE_DECODE;
                end
            end
            STATE_DECODE: begin
                state_next = STATE_SWITCH;
            end
            STATE_SWITCH: begin
                if (switch_done) begin
                    state_next = STATE_RUN;
                end
            end
            default: begin
                state_next = STATE_FLUSH;
            end
        endcase
        if (restart_now) begin
            state_next = STATE_FLUSH;
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            state <= STATE_FLUSH;
            flush_count <= 2'd3;
            settle_count <= 2'd0;
            flush <= 1'b1;
            running <= 1'b0;
            hunting <= 1'b0;
            start <= 1'b0;
            switch_take <= 1'b0;
        end else begin
            state <= state_next;
            if (restart_now) begin
                flush_count <= 2'd3;
            end else if (flush_count != 2'd0) begin
                flush_count <= flush_count - 2'd1;
            end
            if ((state == STATE_HUNT) & (state_next == STATE_ALIGN)) begin
                settle_count <= 2'd2;
            end else if ((state == STATE_ALIGN) & (state_next == STATE_RUN)) begin
                settle_count <= 2'd3;
            end else if (switch_done & ~restart_now) begin
                settle_count <= 2'd3;
            end else if (settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end
            flush <= state_next == STATE_FLUSH;
            running <= (state_next == STATE_RUN) | (state_next == STATE_DECODE) | (state_next == STATE_SWITCH);
            hunting <= state_next == STATE_HUNT;
            start <= (state == STATE_ALIGN) & (state_next == STATE_RUN);
            switch_take <= switch_done & ~restart_now;
        end
    end

    assign link_up = running;

    // width and lane set
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            cur_width <= 3'd4;
            new_width <= 3'd4;
            switch_taken <= 1'b0;
            switch_width <= 3'd4;
            lane_active <= {LANES{1'b0}};
        end else begin
            if (switch_reached) begin
                new_width <= reference_width;
            end
            if ((state == STATE_ALIGN) & (state_next == STATE_RUN)) begin
                cur_width <= reference_width;
            end else if (switch_done & ~restart_now) begin
                cur_width <= new_width;
                switch_width <= new_width;
            end
            switch_taken <= switch_done & ~restart_now;
            lane_active <= active_decode;
        end
    end

    always @(posedge clk_core) begin
        if (state == STATE_DECODE) begin
            new_active <= new_active_decode;
        end
    end

    // lockstep read enable
    // Each flag counts the reads that the enable register and the flag itself can still issue, so the
    // tree is chosen by the reads issued in this cycle and the one before.
    reg        issued_before;
    wire       all_readable1;
    wire       all_readable2;
    wire       all_readable3;
    wire [1:0] reads_pending;
    wire       enable_next;
    wire [3:0] beat_max;

    assign all_readable1 = &(lane_readable1 | ~needed);
    assign all_readable2 = &(lane_readable2 | ~needed);
    assign all_readable3 = &(lane_readable3 | ~needed);
    assign read_issue = read_enable & ~hold;
    assign reads_pending = {1'b0, issued_before} + {1'b0, read_issue};
    assign enable_next = (reads_pending == 2'd0) ? all_readable1 : (reads_pending == 2'd1) ? all_readable2 : all_readable3;
    assign beat_max = 4'hF >> cur_width;
    assign read_last = read_issue & (read_beat == beat_max);

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            read_enable <= 1'b0;
            issued_before <= 1'b0;
            read_beat <= 4'd0;
        end else begin
            read_enable <= (state == STATE_RUN) & (settle_count == 2'd0) & ~switch_here & ~restart_now & (|needed) & enable_next;
            issued_before <= read_issue;
            if (state != STATE_RUN) begin
                read_beat <= 4'd0;
            end else if (read_issue) begin
                read_beat <= (read_beat == beat_max) ? 4'd0 : read_beat + 4'd1;
            end
        end
    end

    assign core_lane_en = awake_lanes & ~{LANES{hold}};

    // status to the link controller
    assign lane_marker = lane_record_arrive;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            lane_overflow <= {LANES{1'b0}};
            read_empty <= 1'b0;
        end else begin
            lane_overflow <= {LANES{running}} & lane_overflow_flag & needed;
            read_empty <= ~(|(lane_unread & awake_lanes)) & ~pipe_busy & ~output_busy & ~read_enable;
        end
    end

endmodule
