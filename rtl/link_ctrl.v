module link_ctrl #(
    parameter LANES = 16
) (
    input                      clk_core,
    input                      core_rst_sync_n,
    input                      scan_en,
    input                      pclk_down_core,

    input                      link_up,
    input      [2:0]           cur_width,
    input                      switch_taken,
    input      [2:0]           switch_width,
    input      [LANES-1:0]     lane_marker,
    input      [LANES-1:0]     lane_overflow,
    input                      read_empty,
    output reg                 restart,
    output reg [LANES-1:0]     awake_lanes,
    output reg [LANES-1:0]     retrain_lanes,
    output reg [4*LANES-1:0]   lane_map,

    input                      word_moved,
    input      [15:0]          sts_txq_depth,
    input      [LANES-1:0]     elec_idle_q,

    output reg                 rate_half,
    output reg [2*LANES-1:0]   pipe_cfg_power_down,
    output reg                 pipe_cfg_rate,
    output reg [4*LANES-1:0]   pipe_cfg_logical,
    output reg                 pipe_cfg_toggle,

    input                      commit_req,
    input      [186:0]         commit_cfg,
    output reg                 commit_ack,
    input                      snap_req,
    input                      snap_clear,
    output reg                 snap_ack_core,
    output reg                 snap_valid_core,
    output reg [15:0]          snap_status,
    output reg [15:0]          snap_est_util,
    output reg [15:0]          snap_est_txq,
    output reg [15:0]          snap_est_idle,
    output reg [15:0]          snap_deskew_err,
    output reg [15:0]          snap_link_err,

    output reg                 sts_link_up,
    output reg [2:0]           sts_width,
    output reg                 sts_rate,
    output reg [2:0]           sts_width_req,
    output reg                 sts_width_req_valid,
    output reg                 sts_lp_req,
    output reg                 sts_quiesce_req,
    output reg                 sts_retrain
);

    localparam [2:0] WIDTH_X16 = 3'd4;

    localparam [1:0] WIDTH_IDLE = 2'd0;
    localparam [1:0] WIDTH_WAKE = 2'd1;
    localparam [1:0] WIDTH_REQUEST = 2'd2;

    localparam [2:0] SEQ_IDLE = 3'd0;
    localparam [2:0] SEQ_DRAIN = 3'd1;
    localparam [2:0] SEQ_APPLY = 3'd2;
    localparam [2:0] SEQ_DOWN = 3'd3;
    localparam [2:0] SEQ_UP = 3'd4;
    localparam [2:0] SEQ_RETRAIN_SLEEP = 3'd5;
    localparam [2:0] SEQ_RETRAIN_WAKE = 3'd6;

    // physical lanes carrying logical lanes 0 to 2^width-1
    function [LANES-1:0] active_lanes;
        input [4*LANES-1:0] map;
        input [2:0]         width;
        integer logical;
        begin
            active_lanes = {LANES{1'b0}};
            for (logical = 0; logical < LANES; logical = logical + 1) begin
                if ((logical >> width) == 0) begin
                    active_lanes[map[4*logical +: 4]] = 1'b1;
                end
            end
        end
    endfunction

    // one-hot shift of an estimator, values above 8 act as 8
    function [8:0] shift_select;
        input [3:0] k;
        begin
            shift_select = (k > 4'd8) ? 9'h100 : (9'd1 << k);
        end
    endfunction

    // each byte of the result has its own copy of the select, to keep the load on the select flops low
    function [31:0] shift_right;
        input [31:0] value;
        input [35:0] select;
        integer      position;
        integer      amount;
        begin
            shift_right = 32'd0;
            for (position = 0; position < 32; position = position + 1) begin
                for (amount = 0; amount <= 8 && position + amount < 32; amount = amount + 1) begin
                    shift_right[position] = shift_right[position] | (select[9*(position/8) + amount] & value[position+amount]);
                end
            end
        end
    endfunction

    // group generate and propagate of bits 0 to n, by a parallel prefix
    function [33:0] prefix_carry;
        input [16:0] left;
        input [16:0] right;
        reg   [16:0] group_generate;
        reg   [16:0] group_propagate;
        integer      span;
        integer      position;
        begin
            group_generate = left & right;
            group_propagate = left ^ right;
            for (span = 1; span < 17; span = span * 2) begin
                for (position = 16; position >= span; position = position - 1) begin
                    group_generate[position] = group_generate[position] |
                                               (group_propagate[position] & group_generate[position-span]);
                    group_propagate[position] = group_propagate[position] & group_propagate[position-span];
                end
            end
            prefix_carry = {group_generate, group_propagate};
        end
    endfunction

    // rounding correction of the estimator update, see the update below
    function round_borrow;
        input [7:0] low;
        input [8:0] select;
        integer     amount;
        reg   [7:0] below;
        begin
            round_borrow = 1'b0;
            for (amount = 2; amount <= 8; amount = amount + 1) begin
                below = (8'd1 << (amount - 1)) - 8'd1;
                round_borrow = round_borrow | (select[amount] & low[amount-1] & (|(low & below)));
            end
        end
    endfunction

    wire [4*LANES-1:0] identity_map;

    genvar map_lane;
    generate
        for (map_lane = 0; map_lane < LANES; map_lane = map_lane + 1) begin : g_identity
            assign identity_map[4*map_lane +: 4] = map_lane;
        end
    endgenerate

    // crossings
    wire             commit_req_sync;
    wire             snap_req_sync;
    wire [LANES-1:0] elec_idle_sync;

    cell_sync #(
        .WIDTH(2),
        .RESET_VALUE(2'b00)
    ) u_request_sync (
        .clk(clk_core),
        .reset_n(core_rst_sync_n),
        .d({commit_req, snap_req}),
        .q({commit_req_sync, snap_req_sync})
    );

    cell_sync #(
        .WIDTH(LANES),
        .RESET_VALUE({LANES{1'b1}})
    ) u_elec_idle_sync (
        .clk(clk_core),
        .reset_n(core_rst_sync_n),
        .d(elec_idle_q),
        .q(elec_idle_sync)
    );

    wire commit_take = commit_req_sync & ~commit_ack;
    wire snap_take = snap_req_sync & ~snap_ack_core;

    // live configuration
    reg        policy_enable;
    reg        force_enable;
    reg [2:0]  force_width;
    reg [2:0]  width_max;
    reg [2:0]  width_down;
    reg        lp_enable;
    reg [17:0] util_select_n;
    reg [35:0] txq_select_n;
    reg [35:0] idle_select_n;
    reg [8:0]  thr_util_low;
    reg [8:0]  thr_util_high;
    reg [15:0] thr_txq_low;
    reg [15:0] thr_txq_high;
    reg [15:0] thr_idle;
    reg [15:0] tick_len;

    // commit fields
    wire [12:0]        new_config = commit_cfg[12:0];
    wire [11:0]        new_est_k = commit_cfg[24:13];
    wire [8:0]         new_thr_util_low = commit_cfg[33:25];
    wire [8:0]         new_thr_util_high = commit_cfg[42:34];
    wire [15:0]        new_thr_txq_low = commit_cfg[58:43];
    wire [15:0]        new_thr_txq_high = commit_cfg[74:59];
    wire [15:0]        new_thr_idle = commit_cfg[90:75];
    wire [4*LANES-1:0] new_lane_map = commit_cfg[91 +: 4*LANES];
    wire [LANES-1:0]   new_retrain = commit_cfg[155 +: LANES];
    wire [15:0]        new_tick_len = commit_cfg[186:171];

    // lengths below 4.0 act as 4.0
    // shorter lengths would give ticks in consecutive HALF cycles, which the queue-depth update cannot take
    wire [15:0] new_tick_len_used = (new_tick_len[15:10] == 6'd0) ? 16'h0400 : new_tick_len;

    wire commit_changes = commit_take & ((new_config[0] != rate_half) | (new_lane_map != lane_map));
    wire commit_retrains = commit_take & (|new_retrain);

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            policy_enable <= 1'b0;
            force_enable <= 1'b0;
            force_width <= 3'd0;
            width_max <= WIDTH_X16;
            width_down <= 3'd2;
            lp_enable <= 1'b0;
            util_select_n <= ~{2{9'h010}};
            txq_select_n <= ~{4{9'h010}};
            idle_select_n <= ~{4{9'h010}};
            thr_util_low <= 9'h040;
            thr_util_high <= 9'h0C0;
            thr_txq_low <= 16'h0010;
            thr_txq_high <= 16'h0100;
            thr_idle <= 16'h0100;
            tick_len <= 16'h0F00;
        end else if (commit_take) begin
            width_max <= new_config[3:1];
            width_down <= new_config[6:4];
            policy_enable <= new_config[7];
            force_enable <= new_config[8];
            force_width <= new_config[11:9];
            lp_enable <= new_config[12];
            util_select_n <= ~{2{shift_select(new_est_k[3:0])}};
            txq_select_n <= ~{4{shift_select(new_est_k[7:4])}};
            idle_select_n <= ~{4{shift_select(new_est_k[11:8])}};
            thr_util_low <= new_thr_util_low;
            thr_util_high <= new_thr_util_high;
            thr_txq_low <= new_thr_txq_low;
            thr_txq_high <= new_thr_txq_high;
            thr_idle <= new_thr_idle;
            tick_len <= new_tick_len_used;
        end
    end

    // live configuration changes only with a commit
    always @(posedge clk_core) begin
        if (core_rst_sync_n & $past(core_rst_sync_n)) begin
            assert (({policy_enable, force_enable, force_width, width_max, width_down, lp_enable, util_select_n, txq_select_n,
                      idle_select_n, thr_util_low, thr_util_high, thr_txq_low, thr_txq_high, thr_idle, tick_len} ==
                     $past({policy_enable, force_enable, force_width, width_max, width_down, lp_enable, util_select_n,
                            txq_select_n, idle_select_n, thr_util_low, thr_util_high, thr_txq_low, thr_txq_high,
                            thr_idle, tick_len})) | $past(commit_take));
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            commit_ack <= 1'b0;
        end else begin
            commit_ack <= commit_req_sync;
        end
    end

    // 10 ns tick, 8 fraction bits
    // T - L comes from A, S and L through one carry-save stage and one adder beside T, so the compare is its
    // sign and not a second adder behind the first.
    reg  [15:0] tick_accum;
    reg         tick;
    wire [15:0] tick_step = {6'd0, rate_half, ~rate_half, 8'd0};
    wire [15:0] tick_sum = tick_accum + tick_step;
    wire [16:0] tick_save_sum = {1'b0, tick_accum} ^ {1'b1, ~tick_len} ^ {1'b0, tick_step};
    wire [16:0] tick_save_carry = {(tick_accum & ~tick_len) | (tick_accum & tick_step) | (~tick_len & tick_step), 1'b1};
    wire [16:0] tick_over = tick_save_sum + tick_save_carry;
    wire        tick_reached = ~tick_over[16];

    // a commit that changes the length restarts the tick
    wire tick_restart = commit_take & (new_tick_len_used != tick_len);

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            tick_accum <= 16'd0;
            tick <= 1'b0;
        end else if (tick_restart) begin
            tick_accum <= 16'd0;
            tick <= 1'b0;
        end else if (tick_reached) begin
            tick_accum <= tick_over[15:0];
            tick <= 1'b1;
        end else begin
            tick_accum <= tick_sum;
            tick <= 1'b0;
        end
    end

    // the accumulator stays below the live length
    always @(posedge clk_core) begin
        if (core_rst_sync_n) begin
            assert (tick_accum < tick_len);
        end
    end

    // estimators
    // e + ((x << 16) - e + 2^(k-1)) >>> k is computed as e + ~(e >> k) + (x << (16 - k)) + ~b, where b is
    // set when the k bits below the point exceed 2^(k-1). Each k is held as a one-hot select, stored inverted
    // because the flops have only an inverted output, so every shift is one AND-OR behind the register.
    // In the utilization update the sample bit falls on ~e[16] of the shifted term and every bit above it is
    // 1, so the two terms add up to the shift of a single word (util_spread) and the update is one adder
    // with ~b as its carry.
    reg  [16:0] util_estimate;
    wire [17:0] util_select = ~util_select_n;
    wire        util_top = util_estimate[16];
    wire [24:0] util_spread = {{8{util_top | ~word_moved}}, ~(util_top ^ word_moved), ~util_estimate[15:0]};
    wire [31:0] util_operand = shift_right({7'd0, util_spread}, {{2{util_select[17:9]}}, util_select});
    wire        util_borrow = round_borrow(util_estimate[7:0], util_select[8:0]);

    // the prefix is kept as nets, so the rounding carry, which comes last, enters after it
    (* keep *) wire [33:0] util_prefix = prefix_carry(util_estimate, util_operand[16:0]);
    wire [16:0] util_generate = util_prefix[33:17];
    wire [16:0] util_propagate = util_prefix[16:0];
    wire [16:0] util_carries = {util_generate[15:0] | (util_propagate[15:0] & {16{~util_borrow}}), ~util_borrow};
    wire [16:0] util_next = util_estimate ^ util_operand[16:0] ^ util_carries;

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            util_estimate <= 17'd0;
        end else begin
            util_estimate <= util_next;
        end
    end

    // queue depth and idle gap samples
    reg        moved_in_tick;
    reg [15:0] gap_length;
    reg [15:0] txq_sample;
    reg [15:0] idle_sample;
    reg        txq_load;
    reg        idle_load;
    wire       moved_now = moved_in_tick | word_moved;

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            moved_in_tick <= 1'b0;
            gap_length <= 16'd0;
            txq_sample <= 16'd0;
            idle_sample <= 16'd0;
            txq_load <= 1'b0;
            idle_load <= 1'b0;
        end else begin
            txq_load <= tick;
            idle_load <= tick & moved_now & (gap_length != 16'd0);
            if (tick) begin
                moved_in_tick <= 1'b0;
                txq_sample <= sts_txq_depth;
                if (moved_now) begin
                    idle_sample <= gap_length;
                    gap_length <= 16'd0;
                end else if (gap_length != 16'hFFFF) begin
                    gap_length <= gap_length + 16'd1;
                end
            end else begin
                moved_in_tick <= moved_now;
            end
        end
    end

    // the 32-bit updates come at most once a tick, so they take a carry-save stage and an adder stage
    reg [31:0] txq_estimate;
    wire [35:0] txq_select = ~txq_select_n;
    reg [31:0] txq_sum_bits;
    reg [31:0] txq_carry_bits;
    reg        txq_carry_in;
    reg        txq_add;
    wire [31:0] txq_shifted = ~shift_right(txq_estimate, txq_select);
    wire [31:0] txq_step = shift_right({txq_sample, 16'd0}, txq_select);

    reg [31:0] idle_estimate;
    wire [35:0] idle_select = ~idle_select_n;
    reg [31:0] idle_sum_bits;
    reg [31:0] idle_carry_bits;
    reg        idle_carry_in;
    reg        idle_add;
    wire [31:0] idle_shifted = ~shift_right(idle_estimate, idle_select);
    wire [31:0] idle_step = shift_right({idle_sample, 16'd0}, idle_select);

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            txq_estimate <= 32'd0;
            txq_sum_bits <= 32'd0;
            txq_carry_bits <= 32'd0;
            txq_carry_in <= 1'b0;
            txq_add <= 1'b0;
        end else begin
            txq_add <= txq_load;
            if (txq_load) begin
                txq_sum_bits <= txq_estimate ^ txq_shifted ^ txq_step;
                txq_carry_bits <= {(txq_estimate[30:0] & txq_shifted[30:0]) |
                                   (txq_estimate[30:0] & txq_step[30:0]) |
                                   (txq_shifted[30:0] & txq_step[30:0]), 1'b0};
                txq_carry_in <= ~round_borrow(txq_estimate[7:0], txq_select[8:0]);
            end
            if (txq_add) begin
                txq_estimate <= txq_sum_bits + txq_carry_bits + {31'd0, txq_carry_in};
            end
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            idle_estimate <= 32'd0;
            idle_sum_bits <= 32'd0;
            idle_carry_bits <= 32'd0;
            idle_carry_in <= 1'b0;
            idle_add <= 1'b0;
        end else begin
            idle_add <= idle_load;
            if (idle_load) begin
                idle_sum_bits <= idle_estimate ^ idle_shifted ^ idle_step;
                idle_carry_bits <= {(idle_estimate[30:0] & idle_shifted[30:0]) |
                                    (idle_estimate[30:0] & idle_step[30:0]) |
                                    (idle_shifted[30:0] & idle_step[30:0]), 1'b0};
                idle_carry_in <= ~round_borrow(idle_estimate[7:0], idle_select[8:0]);
            end
            if (idle_add) begin
                idle_estimate <= idle_sum_bits + idle_carry_bits + {31'd0, idle_carry_in};
            end
        end
    end

    wire [8:0]  util_value = util_estimate[16:8];
    wire [15:0] txq_value = txq_estimate[31:16];
    wire [15:0] idle_value = idle_estimate[31:16];

    // threshold flags
    reg util_high;
    reg util_low;
    reg txq_high;
    reg txq_low;

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            util_high <= 1'b0;
            util_low <= 1'b0;
            txq_high <= 1'b0;
            txq_low <= 1'b0;
            sts_lp_req <= 1'b0;
        end else begin
            util_high <= util_value >= thr_util_high;
            util_low <= util_value < thr_util_low;
            txq_high <= txq_value >= thr_txq_high;
            txq_low <= txq_value < thr_txq_low;
            sts_lp_req <= lp_enable & (idle_value >= thr_idle);
        end
    end

    // sequencer and width state
    reg [2:0]       seq_state;
    reg [1:0]       width_state;
    reg             change_pending;
    reg             pending_rate;
    reg [4*LANES-1:0] pending_map;
    reg [LANES-1:0] retrain_pending;
    reg [LANES-1:0] retrain_exit;
    reg [LANES-1:0] retrain_sleep;
    reg [5:0]       quiet_cycles;
    reg [10:0]      seq_ticks;
    reg [10:0]      wake_ticks;
    reg [4:0]       holdoff_ticks;
    reg [LANES-1:0] woken_lanes;
    reg [LANES-1:0] woken_exit;
    reg [LANES-1:0] woken_marker;
    reg [2:0]       target_width;
    reg             target_go;
    reg             switch_seen;
    reg [2:0]       switch_seen_width;
    reg [LANES-1:0] deskew_err;
    reg [1:0]       link_err;
    reg             pclk_down_seen;

    wire policy_ready = policy_enable & link_up & (width_state == WIDTH_IDLE) & (holdoff_ticks == 5'd0) &
                        (seq_state == SEQ_IDLE) & ~change_pending & ~(|retrain_pending) & ~target_go &
                        ~commit_take;

    wire [2:0] policy_target = force_enable ? force_width :
                               (util_high | txq_high) ? width_max :
                               width_down;
    wire       policy_asks = force_enable | util_high | txq_high | (util_low & txq_low);

    wire [LANES-1:0] wake_needed = active_lanes(lane_map, target_width) & ~awake_lanes;
    wire             wake_done = &(~woken_lanes | (woken_exit & woken_marker));
    wire             wake_timeout = tick & (wake_ticks == 11'd1023);
    wire             abort_wake = (commit_changes | commit_retrains) & (width_state == WIDTH_WAKE);
    wire             retrain_looking = (seq_state == SEQ_RETRAIN_WAKE) & (seq_ticks >= 11'd4);
    wire             retrain_done = &(~retrain_lanes | retrain_exit);
    wire             target_start = (width_state == WIDTH_IDLE) & target_go & ~switch_seen & ~change_pending &
                                    ~commit_changes & ~(|retrain_pending) & ~commit_retrains;
    wire             request_now = target_start & ((target_width < cur_width) | (wake_needed == {LANES{1'b0}}));
    wire             wake_start = target_start & ~request_now;

    // policy
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            target_width <= WIDTH_X16;
            target_go <= 1'b0;
        end else begin
            target_go <= 1'b0;
            if (tick & policy_ready & policy_asks & (policy_target <= WIDTH_X16) & (policy_target != cur_width)) begin
                target_width <= policy_target;
                target_go <= 1'b1;
            end
        end
    end

    // switch markers taken by the read side
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            switch_seen <= 1'b0;
            switch_seen_width <= WIDTH_X16;
        end else begin
            switch_seen <= switch_taken;
            switch_seen_width <= switch_width;
        end
    end

    // width requests and lane wake-up
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            width_state <= WIDTH_IDLE;
            sts_width_req <= WIDTH_X16;
            sts_width_req_valid <= 1'b0;
            woken_lanes <= {LANES{1'b0}};
            woken_exit <= {LANES{1'b0}};
            woken_marker <= {LANES{1'b0}};
            wake_ticks <= 11'd0;
            holdoff_ticks <= 5'd0;
        end else begin
            woken_exit <= woken_exit | (woken_lanes & ~elec_idle_sync);
            woken_marker <= woken_marker | (woken_lanes & lane_marker);
            if (tick & (holdoff_ticks != 5'd0)) begin
                holdoff_ticks <= holdoff_ticks - 5'd1;
            end
            if (tick) begin
                wake_ticks <= wake_ticks + 11'd1;
            end

            if (switch_seen) begin
                width_state <= WIDTH_IDLE;
                sts_width_req_valid <= 1'b0;
                woken_lanes <= {LANES{1'b0}};
                holdoff_ticks <= 5'd16;
            end else if (abort_wake) begin
                width_state <= WIDTH_IDLE;
                woken_lanes <= {LANES{1'b0}};
            end else begin
                case (width_state)
                    WIDTH_IDLE: begin
                        if (request_now) begin
                            sts_width_req <= target_width;
                            sts_width_req_valid <= 1'b1;
                            width_state <= WIDTH_REQUEST;
                        end else if (wake_start) begin
                            woken_lanes <= wake_needed;
                            woken_exit <= {LANES{1'b0}};
                            woken_marker <= {LANES{1'b0}};
                            wake_ticks <= 11'd0;
                            width_state <= WIDTH_WAKE;
                        end
                    end
                    WIDTH_WAKE: begin
                        if (wake_done) begin
                            sts_width_req <= target_width;
                            sts_width_req_valid <= 1'b1;
                            width_state <= WIDTH_REQUEST;
                        end else if (wake_timeout) begin
                            woken_lanes <= {LANES{1'b0}};
                            holdoff_ticks <= 5'd16;
                            width_state <= WIDTH_IDLE;
                        end
                    end
                    default: begin
                        width_state <= WIDTH_REQUEST;
                    end
                endcase
            end
        end
    end

    // rate and map changes, retraining
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            seq_state <= SEQ_IDLE;
            change_pending <= 1'b0;
            pending_rate <= 1'b0;
            retrain_pending <= {LANES{1'b0}};
            retrain_lanes <= {LANES{1'b0}};
            retrain_exit <= {LANES{1'b0}};
            retrain_sleep <= {LANES{1'b0}};
            quiet_cycles <= 6'd0;
            seq_ticks <= 11'd0;
        end else begin
            // electrical idle is ignored for 4 ticks after P0, as it may still show the level from before P1
            if (retrain_looking) begin
                retrain_exit <= retrain_exit | (retrain_lanes & ~elec_idle_sync);
            end
            if (tick) begin
                seq_ticks <= seq_ticks + 11'd1;
            end
            if (read_empty) begin
                quiet_cycles <= quiet_cycles + 6'd1;
            end else begin
                quiet_cycles <= 6'd0;
            end

            if (commit_take) begin
                pending_rate <= new_config[0];
                retrain_pending <= retrain_pending | new_retrain;
            end
            if (commit_changes) begin
                change_pending <= 1'b1;
            end

            case (seq_state)
                SEQ_IDLE: begin
                    if (change_pending) begin
                        quiet_cycles <= 6'd0;
                        seq_state <= SEQ_DRAIN;
                    end else if (|(retrain_pending & awake_lanes)) begin
                        retrain_lanes <= retrain_pending & awake_lanes;
                        retrain_sleep <= retrain_pending & awake_lanes;
                        retrain_pending <= commit_take ? new_retrain : {LANES{1'b0}};
                        seq_ticks <= 11'd0;
                        seq_state <= SEQ_RETRAIN_SLEEP;
                    end else if (~commit_take) begin
                        retrain_pending <= {LANES{1'b0}};
                    end
                end
                SEQ_DRAIN: begin
                    if (read_empty & (quiet_cycles == 6'd63)) begin
                        seq_state <= SEQ_APPLY;
                    end
                end
                SEQ_APPLY: begin
                    if (~commit_changes) begin
                        change_pending <= 1'b0;
                    end
                    seq_state <= SEQ_DOWN;
                end
                SEQ_DOWN: begin
                    if (~link_up) begin
                        seq_state <= SEQ_UP;
                    end
                end
                SEQ_UP: begin
                    if (link_up) begin
                        seq_state <= SEQ_IDLE;
                    end
                end
                SEQ_RETRAIN_SLEEP: begin
                    if (tick & (seq_ticks == 11'd15)) begin
                        retrain_sleep <= {LANES{1'b0}};
                        retrain_exit <= {LANES{1'b0}};
                        seq_ticks <= 11'd0;
                        seq_state <= SEQ_RETRAIN_WAKE;
                    end
                end
                SEQ_RETRAIN_WAKE: begin
                    if (retrain_done | (tick & (seq_ticks == 11'd1023))) begin
                        retrain_lanes <= {LANES{1'b0}};
                        seq_state <= SEQ_IDLE;
                    end
                end
                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // pending and live lane maps
    // Each map register loads through its own gate, open in the cycles that load it and in reset. The
    // pending map keeps its load enable behind the gate, because it takes the commit buffer across from
    // ring_clk, and the branch without it runs only in shift.
    wire map_apply = seq_state == SEQ_APPLY;
    wire map_commit = commit_take;
    wire clk_pending_map;
    wire clk_lane_map;

    cell_clock_gate u_pending_map_gate (
        .clk(clk_core),
        .enable(map_commit | ~core_rst_sync_n),
        .scan_enable(scan_en),
        .gated_clk(clk_pending_map)
    );

    always @(posedge clk_pending_map) begin
        if (!core_rst_sync_n) begin
            pending_map <= {4*LANES{1'b0}};
        end else if (map_commit) begin
            pending_map <= new_lane_map;
        end
    end

    cell_clock_gate u_lane_map_gate (
        .clk(clk_core),
        .enable(map_apply | ~core_rst_sync_n),
        .scan_enable(scan_en),
        .gated_clk(clk_lane_map)
    );

    always @(posedge clk_lane_map) begin
        if (!core_rst_sync_n) begin
            lane_map <= identity_map;
        end else begin
            lane_map <= pending_map;
        end
    end

    // live rate and awake lanes
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            rate_half <= 1'b0;
            awake_lanes <= {LANES{1'b1}};
        end else if (map_apply) begin
            rate_half <= pending_rate;
            awake_lanes <= active_lanes(pending_map, cur_width);
        end else if (switch_seen) begin
            awake_lanes <= active_lanes(lane_map, switch_seen_width);
        end else if (abort_wake | ((width_state == WIDTH_WAKE) & wake_timeout & ~wake_done)) begin
            awake_lanes <= awake_lanes & ~woken_lanes;
        end else if (wake_start) begin
            awake_lanes <= awake_lanes | wake_needed;
        end
    end

    // restarts
    wire retrain_restart = ((seq_state == SEQ_IDLE) & ~change_pending & (|(retrain_pending & awake_lanes))) |
                           ((seq_state == SEQ_RETRAIN_WAKE) & (retrain_done | (tick & (seq_ticks == 11'd1023))));

    // A retrain commit restarts deskew at once, but not while a width request stands, since the restart could
    // flush the record of a switch marker in flight. The term is low in reset, where the request synchronizer
    // is held. It is written in the reset branch as well, because its gate follows the reset logic.
    wire commit_restart = commit_retrains & ~width_state[1];

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            pclk_down_seen <= 1'b1;
            restart <= commit_restart;
        end else begin
            pclk_down_seen <= pclk_down_core;
            restart <= (seq_state == SEQ_APPLY) | retrain_restart | commit_restart | (pclk_down_core != pclk_down_seen) |
                       (|lane_overflow);
        end
    end

    // error flags
    wire wake_failed = (width_state == WIDTH_WAKE) & wake_timeout & ~wake_done & ~switch_seen & ~abort_wake;
    wire retrain_failed = (seq_state == SEQ_RETRAIN_WAKE) & ~retrain_done & tick & (seq_ticks == 11'd1023);
    wire clear_errors = snap_take & snap_clear;

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            deskew_err <= {LANES{1'b0}};
            link_err <= 2'b00;
        end else begin
            deskew_err <= (clear_errors ? {LANES{1'b0}} : deskew_err) | lane_overflow;
            link_err <= (clear_errors ? 2'b00 : link_err) | {wake_failed, retrain_failed};
        end
    end

    // status
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            sts_link_up <= 1'b0;
            sts_width <= WIDTH_X16;
            sts_rate <= 1'b1;
            sts_quiesce_req <= 1'b0;
            sts_retrain <= 1'b0;
        end else begin
            sts_link_up <= link_up;
            sts_width <= cur_width;
            sts_rate <= ~rate_half;
            sts_quiesce_req <= change_pending | commit_changes | (seq_state == SEQ_DRAIN) | (seq_state == SEQ_APPLY) |
                               (seq_state == SEQ_DOWN) | (seq_state == SEQ_UP);
            sts_retrain <= (seq_state == SEQ_RETRAIN_SLEEP) | (seq_state == SEQ_RETRAIN_WAKE) | retrain_restart;
        end
    end

    // snapshot
    // The copies have no reset, so a core reset never changes a word that the ring may be reading. The
    // valid level falls in reset and rises at the next capture, and the ring reads the copies as 0 while
    // it is low.
    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            snap_ack_core <= 1'b0;
            snap_valid_core <= 1'b0;
        end else begin
            snap_ack_core <= snap_req_sync;
            if (snap_take) begin
                snap_valid_core <= 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (snap_take) begin
            snap_status <= {4'd0, sts_width_req_valid, sts_width_req, sts_retrain, sts_lp_req, sts_quiesce_req,
                            sts_link_up, sts_rate, sts_width};
            snap_est_util <= {7'd0, util_value};
            snap_est_txq <= txq_value;
            snap_est_idle <= idle_value;
            snap_deskew_err <= {{(16-LANES){1'b0}}, deskew_err};
            snap_link_err <= {14'd0, link_err};
        end
    end

    // copies change only at a capture, also in reset
    always @(posedge clk_core) begin
        if (!$past(snap_take)) begin
            assert ({snap_status, snap_est_util, snap_est_txq, snap_est_idle, snap_deskew_err, snap_link_err} ===
                    $past({snap_status, snap_est_util, snap_est_txq, snap_est_idle, snap_deskew_err, snap_link_err}));
        end
    end

    // logical lane of each physical lane, lowest logical lane first
    // It follows the live map one cycle later, so its gate opens in the cycle after the map loads.
    reg [4*LANES-1:0] logical_of_lane;
    reg               map_applied;
    wire              clk_logical;
    integer physical;
    integer logical;

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            map_applied <= 1'b0;
        end else begin
            map_applied <= map_apply;
        end
    end

    cell_clock_gate u_logical_gate (
        .clk(clk_core),
        .enable(map_applied | ~core_rst_sync_n),
        .scan_enable(scan_en),
        .gated_clk(clk_logical)
    );

    always @(posedge clk_logical) begin
        if (!core_rst_sync_n) begin
            logical_of_lane <= identity_map;
        end else begin
            for (physical = 0; physical < LANES; physical = physical + 1) begin
                logical_of_lane[4*physical +: 4] <= physical[3:0];
                for (logical = LANES - 1; logical >= 0; logical = logical - 1) begin
                    if (lane_map[4*logical +: 4] == physical[3:0]) begin
                        logical_of_lane[4*physical +: 4] <= logical[3:0];
                    end
                end
            end
        end
    end

    // PIPE control toward pclk
    // A flip is followed by 16 quiet cycles, so the pclk side sees the words stable through its synchronizer
    // even with the core in FULL and pclk at 500 MHz.
    reg  [2*LANES-1:0] power_wanted;
    reg  [3:0]         publish_wait;
    integer lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            power_wanted[2*lane +: 2] = (awake_lanes[lane] & ~retrain_sleep[lane]) ? 2'b00 : 2'b10;
        end
    end

    wire publish = (publish_wait == 4'd0) &
                   ((power_wanted != pipe_cfg_power_down) | (pipe_cfg_rate != ~rate_half) |
                    (pipe_cfg_logical != logical_of_lane));

    always @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            pipe_cfg_power_down <= {2*LANES{1'b0}};
            pipe_cfg_rate <= 1'b1;
            pipe_cfg_toggle <= 1'b0;
            publish_wait <= 4'd0;
        end else if (publish) begin
            pipe_cfg_power_down <= power_wanted;
            pipe_cfg_rate <= ~rate_half;
            pipe_cfg_toggle <= ~pipe_cfg_toggle;
            publish_wait <= 4'd15;
        end else if (publish_wait != 4'd0) begin
            publish_wait <= publish_wait - 4'd1;
        end
    end

    // logical lane numbers toward pclk, loaded with each publish
    wire clk_pipe_logical;

    cell_clock_gate u_pipe_logical_gate (
        .clk(clk_core),
        .enable(publish | ~core_rst_sync_n),
        .scan_enable(scan_en),
        .gated_clk(clk_pipe_logical)
    );

    always @(posedge clk_pipe_logical) begin
        if (!core_rst_sync_n) begin
            pipe_cfg_logical <= identity_map;
        end else begin
            pipe_cfg_logical <= logical_of_lane;
        end
    end

endmodule
