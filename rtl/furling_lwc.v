module furling_lwc #(
    parameter LANES = 16,
    parameter SCAN_CHAINS = 48
) (
    input                      core_pll,
    input                      core_rst_n,
    input                      pclk,
    input                      pclk_rst_n,
    input                      ring_clk,
    input                      ring_rst_n,
    input                      scan_clk,

    input      [64*LANES-1:0]  pipe_rx_data,
    input      [LANES-1:0]     pipe_rx_valid,
    input      [3*LANES-1:0]   pipe_rx_status,
    input      [LANES-1:0]     pipe_rx_elec_idle,
    output     [2*LANES-1:0]   pipe_power_down,
    output     [LANES-1:0]     pipe_rx_standby,
    output                     pipe_rate,

    output     [1023:0]        bus_data,
    output                     bus_valid,
    input                      bus_ready,
    input      [15:0]          sts_txq_depth,
    output                     sts_link_up,
    output     [2:0]           sts_width,
    output                     sts_rate,
    output     [2:0]           sts_width_req,
    output                     sts_width_req_valid,
    output                     sts_lp_req,
    output                     sts_quiesce_req,
    output                     sts_retrain,
    output                     sts_core_edge,

    input      [15:0]          ring_in,
    input                      ring_in_valid,
    output     [15:0]          ring_out,
    output                     ring_out_valid,

    input                      test_mode,
    input                      scan_en,
    input      [SCAN_CHAINS-1:0] scan_in,
    output     [SCAN_CHAINS-1:0] scan_out
);

    // clocks and resets
    wire             clk_core;
    wire             clk_pclk;
    wire             clk_ring;
    wire [LANES-1:0] clk_pclk_lane;
    wire             core_rst_sync_n;
    wire             pclk_rst_sync_n;
    wire             ring_rst_sync_n;
    wire             pclk_core_rst_sync_n;
    wire             pclk_down_core;
    wire             rate_half;
    wire [LANES-1:0] core_lane_en;
    wire [LANES-1:0] pclk_lane_en;

    clock_reset #(
        .LANES(LANES)
    ) u_clock_reset (
        .core_pll(core_pll),
        .core_rst_n(core_rst_n),
        .pclk(pclk),
        .pclk_rst_n(pclk_rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .rate_half(rate_half),
        .pclk_lane_en(pclk_lane_en),
        .clk_core(clk_core),
        .clk_pclk(clk_pclk),
        .clk_ring(clk_ring),
        .clk_pclk_lane(clk_pclk_lane),
        .core_rst_sync_n(core_rst_sync_n),
        .pclk_rst_sync_n(pclk_rst_sync_n),
        .ring_rst_sync_n(ring_rst_sync_n),
        .pclk_core_rst_sync_n(pclk_core_rst_sync_n),
        .pclk_down_core(pclk_down_core),
        .sts_core_edge(sts_core_edge)
    );

    // lanes
    wire [4*LANES-1:0]  lane_logical;
    wire [LANES-1:0]    counter_clear;
    wire [LANES-1:0]    elec_idle_q;
    wire [16*LANES-1:0] error_count;
    wire [16*LANES-1:0] idle_count;
    wire [64*LANES-1:0] read_data;
    wire [LANES-1:0]    lane_readable1;
    wire [LANES-1:0]    lane_readable2;
    wire [LANES-1:0]    lane_readable3;
    wire [LANES-1:0]    lane_unread;
    wire [LANES-1:0]    lane_overflow_flag;
    wire [LANES-1:0]    lane_at_marker;
    wire [LANES-1:0]    lane_at_switch;
    wire [LANES-1:0]    lane_parked;
    wire [LANES-1:0]    lane_head_valid;
    wire [8*LANES-1:0]  lane_head_seq;
    wire [3*LANES-1:0]  lane_head_width;
    wire [LANES-1:0]    lane_record_arrive;
    wire [LANES-1:0]    lane_active;
    wire                flush;
    wire                running;
    wire                hunting;
    wire                start;
    wire                switch_take;
    wire                marker_pass;
    wire                read_enable;
    wire                hold;

    wire [LANES-1:0]    record_drop;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        write_valid;
            wire [63:0] write_data;
            wire        record_push;
            wire [7:0]  record_seq;
            wire        record_switch;
            wire [2:0]  record_width;

            lane_front u_front (
                .clk_pclk_lane(clk_pclk_lane[lane]),
                .clk_pclk(clk_pclk),
                .pclk_rst_n(pclk_rst_sync_n),
                .pipe_rx_data(pipe_rx_data[64*lane +: 64]),
                .pipe_rx_valid(pipe_rx_valid[lane]),
                .pipe_rx_status(pipe_rx_status[3*lane +: 3]),
                .pipe_rx_elec_idle(pipe_rx_elec_idle[lane]),
                .pclk_lane_en(pclk_lane_en[lane]),
                .logical_lane(lane_logical[4*lane +: 3]),
                .counter_clear(counter_clear[lane]),
                .elec_idle_q(elec_idle_q[lane]),
                .write_valid(write_valid),
                .write_data(write_data),
                .record_push(record_push),
                .record_seq(record_seq),
                .record_switch(record_switch),
                .record_width(record_width),
                .error_count(error_count[16*lane +: 16]),
                .idle_count(idle_count[16*lane +: 16])
            );

            deskew_fifo u_fifo (
                .clk_pclk(clk_pclk),
                .clk_pclk_lane(clk_pclk_lane[lane]),
                .pclk_rst_n(pclk_rst_sync_n),
                .pclk_lane_en(pclk_lane_en[lane]),
                .scan_en(scan_en),
                .write_valid(write_valid),
                .write_data(write_data),
                .record_push(record_push),
                .record_seq(record_seq),
                .record_switch(record_switch),
                .record_width(record_width),
                .clk_core(clk_core),
                .core_rst_n(core_rst_sync_n),
                .core_lane_en(core_lane_en[lane]),
                .flush(flush),
                .running(running),
                .hunting(hunting),
                .start(start),
                .switch_take(switch_take),
                .marker_pass(marker_pass),
                .active(lane_active[lane]),
                .read_enable(read_enable),
                .hold(hold),
                .read_data(read_data[64*lane +: 64]),
                .readable1(lane_readable1[lane]),
                .readable2(lane_readable2[lane]),
                .readable3(lane_readable3[lane]),
                .unread(lane_unread[lane]),
                .overflow(lane_overflow_flag[lane]),
                .at_marker(lane_at_marker[lane]),
                .at_switch(lane_at_switch[lane]),
                .parked(lane_parked[lane]),
                .head_valid(lane_head_valid[lane]),
                .head_seq(lane_head_seq[8*lane +: 8]),
                .head_width(lane_head_width[3*lane +: 3]),
                .record_arrive(lane_record_arrive[lane]),
                .record_drop(record_drop[lane])
            );
        end
    endgenerate

    // counter snapshot on pclk
    wire snap_req;
    wire snap_clear;
    wire snap_ack_pclk;
    wire snap_valid_pclk;
    wire [16*LANES-1:0] snap_err_count;
    wire [16*LANES-1:0] snap_idle_count;
    wire [LANES-1:0]    snap_marker_err;

    pclk_snapshot #(
        .LANES(LANES)
    ) u_pclk_snapshot (
        .clk_pclk(clk_pclk),
        .pclk_rst_n(pclk_rst_sync_n),
        .scan_en(scan_en),
        .snap_req(snap_req),
        .snap_clear(snap_clear),
        .pclk_lane_en(pclk_lane_en),
        .pclk_core_rst_n(pclk_core_rst_sync_n),
        .link_up(running),
        .record_drop(record_drop),
        .error_count(error_count),
        .idle_count(idle_count),
        .counter_clear(counter_clear),
        .snap_ack_pclk(snap_ack_pclk),
        .snap_valid_pclk(snap_valid_pclk),
        .snap_err_count(snap_err_count),
        .snap_idle_count(snap_idle_count),
        .snap_marker_err(snap_marker_err)
    );

    // deskew control
    wire                restart;
    wire [LANES-1:0]    awake_lanes;
    wire [LANES-1:0]    retrain_lanes;
    wire [4*LANES-1:0]  lane_map;
    wire                pipe_busy;
    wire                output_busy;
    wire                read_issue;
    wire [3:0]          read_beat;
    wire                read_last;
    wire                link_up;
    wire [2:0]          cur_width;
    wire                switch_taken;
    wire [2:0]          switch_width;
    wire [LANES-1:0]    lane_marker;
    wire [LANES-1:0]    lane_overflow;
    wire                read_empty;

    deskew_ctrl #(
        .LANES(LANES)
    ) u_deskew_ctrl (
        .clk_core(clk_core),
        .core_rst_n(core_rst_sync_n),
        .restart(restart),
        .pclk_down_core(pclk_down_core),
        .awake_lanes(awake_lanes),
        .retrain_lanes(retrain_lanes),
        .lane_map(lane_map),
        .hold(hold),
        .pipe_busy(pipe_busy),
        .output_busy(output_busy),
        .lane_readable1(lane_readable1),
        .lane_readable2(lane_readable2),
        .lane_readable3(lane_readable3),
        .lane_unread(lane_unread),
        .lane_overflow_flag(lane_overflow_flag),
        .lane_at_marker(lane_at_marker),
        .lane_at_switch(lane_at_switch),
        .lane_parked(lane_parked),
        .lane_head_valid(lane_head_valid),
        .lane_head_seq(lane_head_seq),
        .lane_head_width(lane_head_width),
        .lane_record_arrive(lane_record_arrive),
        .flush(flush),
        .running(running),
        .hunting(hunting),
        .start(start),
        .switch_take(switch_take),
        .marker_pass(marker_pass),
        .read_enable(read_enable),
        .lane_active(lane_active),
        .core_lane_en(core_lane_en),
        .read_issue(read_issue),
        .read_beat(read_beat),
        .read_last(read_last),
        .link_up(link_up),
        .cur_width(cur_width),
        .switch_taken(switch_taken),
        .switch_width(switch_width),
        .lane_marker(lane_marker),
        .lane_overflow(lane_overflow),
        .read_empty(read_empty)
    );

    // crossbar and bus
    wire [1023:0] word_data;
    wire          word_ready;
    wire          word_moved;

    lane_xbar #(
        .LANES(LANES)
    ) u_lane_xbar (
        .clk_core(clk_core),
        .core_rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .hold(hold),
        .running(running),
        .start(start),
        .switch_taken(switch_taken),
        .read_issue(read_issue),
        .read_beat(read_beat),
        .cur_width(cur_width),
        .lane_map(lane_map),
        .read_data(read_data),
        .word_data(word_data),
        .word_ready(word_ready),
        .pipe_busy(pipe_busy)
    );

    bus_out u_bus_out (
        .clk_core(clk_core),
        .core_rst_n(core_rst_sync_n),
        .core_rst_async_n(core_rst_n),
        .scan_en(scan_en),
        .bus_ready(bus_ready),
        .word_data(word_data),
        .word_ready(word_ready),
        .read_last(read_last),
        .bus_data(bus_data),
        .bus_valid(bus_valid),
        .hold(hold),
        .word_moved(word_moved),
        .output_busy(output_busy)
    );

    // link controller and PIPE controls
    wire                commit_req;
    wire [186:0]        commit_cfg;
    wire                commit_ack;
    wire                snap_ack_core;
    wire                snap_valid_core;
    wire [15:0]         snap_status;
    wire [15:0]         snap_est_util;
    wire [15:0]         snap_est_txq;
    wire [15:0]         snap_est_idle;
    wire [15:0]         snap_deskew_err;
    wire [15:0]         snap_link_err;
    wire [2*LANES-1:0]  pipe_cfg_power_down;
    wire                pipe_cfg_rate;
    wire [4*LANES-1:0]  pipe_cfg_logical;
    wire                pipe_cfg_toggle;

    link_ctrl #(
        .LANES(LANES)
    ) u_link_ctrl (
        .clk_core(clk_core),
        .core_rst_sync_n(core_rst_sync_n),
        .scan_en(scan_en),
        .pclk_down_core(pclk_down_core),
        .link_up(link_up),
        .cur_width(cur_width),
        .switch_taken(switch_taken),
        .switch_width(switch_width),
        .lane_marker(lane_marker),
        .lane_overflow(lane_overflow),
        .read_empty(read_empty),
        .restart(restart),
        .awake_lanes(awake_lanes),
        .retrain_lanes(retrain_lanes),
        .lane_map(lane_map),
        .word_moved(word_moved),
        .sts_txq_depth(sts_txq_depth),
        .elec_idle_q(elec_idle_q),
        .rate_half(rate_half),
        .pipe_cfg_power_down(pipe_cfg_power_down),
        .pipe_cfg_rate(pipe_cfg_rate),
        .pipe_cfg_logical(pipe_cfg_logical),
        .pipe_cfg_toggle(pipe_cfg_toggle),
        .commit_req(commit_req),
        .commit_cfg(commit_cfg),
        .commit_ack(commit_ack),
        .snap_req(snap_req),
        .snap_clear(snap_clear),
        .snap_ack_core(snap_ack_core),
        .snap_valid_core(snap_valid_core),
        .snap_status(snap_status),
        .snap_est_util(snap_est_util),
        .snap_est_txq(snap_est_txq),
        .snap_est_idle(snap_est_idle),
        .snap_deskew_err(snap_deskew_err),
        .snap_link_err(snap_link_err),
        .sts_link_up(sts_link_up),
        .sts_width(sts_width),
        .sts_rate(sts_rate),
        .sts_width_req(sts_width_req),
        .sts_width_req_valid(sts_width_req_valid),
        .sts_lp_req(sts_lp_req),
        .sts_quiesce_req(sts_quiesce_req),
        .sts_retrain(sts_retrain)
    );

    pipe_ctrl #(
        .LANES(LANES)
    ) u_pipe_ctrl (
        .clk_pclk(clk_pclk),
        .pclk_core_rst_sync_n(pclk_core_rst_sync_n),
        .pipe_cfg_power_down(pipe_cfg_power_down),
        .pipe_cfg_rate(pipe_cfg_rate),
        .pipe_cfg_logical(pipe_cfg_logical),
        .pipe_cfg_toggle(pipe_cfg_toggle),
        .pipe_power_down(pipe_power_down),
        .pipe_rx_standby(pipe_rx_standby),
        .pipe_rate(pipe_rate),
        .pclk_lane_en(pclk_lane_en),
        .lane_logical(lane_logical)
    );

    // configuration ring
    reg_ring #(
        .LANES(LANES)
    ) u_reg_ring (
        .clk_ring(clk_ring),
        .ring_rst_n(ring_rst_n),
        .ring_rst_sync_n(ring_rst_sync_n),
        .ring_in(ring_in),
        .ring_in_valid(ring_in_valid),
        .ring_out(ring_out),
        .ring_out_valid(ring_out_valid),
        .commit_req(commit_req),
        .commit_cfg(commit_cfg),
        .commit_ack(commit_ack),
        .snap_req(snap_req),
        .snap_clear(snap_clear),
        .snap_ack_core(snap_ack_core),
        .snap_ack_pclk(snap_ack_pclk),
        .snap_valid_core(snap_valid_core),
        .snap_valid_pclk(snap_valid_pclk),
        .snap_status(snap_status),
        .snap_est_util(snap_est_util),
        .snap_est_txq(snap_est_txq),
        .snap_est_idle(snap_est_idle),
        .snap_deskew_err(snap_deskew_err),
        .snap_link_err(snap_link_err),
        .snap_marker_err({{(16-LANES){1'b0}}, snap_marker_err}),
        .snap_err_count(snap_err_count),
        .snap_idle_count(snap_idle_count)
    );

    // scan chains are stitched in the layout
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
