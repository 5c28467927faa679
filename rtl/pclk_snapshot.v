module pclk_snapshot #(
    parameter LANES = 16
) (
    input                       clk_pclk,
    input                       pclk_rst_n,
    input                       scan_en,
    input                       snap_req,
    input                       snap_clear,
    input      [LANES-1:0]      pclk_lane_en,
    input                       pclk_core_rst_n,
    input                       link_up,
    input      [LANES-1:0]      record_drop,
    input      [16*LANES-1:0]   error_count,
    input      [16*LANES-1:0]   idle_count,
    output     [LANES-1:0]      counter_clear,
    output reg                  snap_ack_pclk,
    output reg                  snap_valid_pclk,
    output     [16*LANES-1:0]   snap_err_count,
    output     [16*LANES-1:0]   snap_idle_count,
    output     [LANES-1:0]      snap_marker_err
);

    // request from the ring
    wire request;
    reg  request_seen;
    wire capture;
    wire clear_now;

    cell_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk_pclk),
        .reset_n(pclk_rst_n),
        .d(snap_req),
        .q(request)
    );

    assign capture = request & ~request_seen;
    assign clear_now = capture & snap_clear;

    // the ring reads the copies as 0 from a pclk reset until the next capture
    always @(posedge clk_pclk) begin
        if (!pclk_rst_n) begin
            request_seen <= 1'b0;
            snap_ack_pclk <= 1'b0;
            snap_valid_pclk <= 1'b0;
        end else begin
            request_seen <= request;
            snap_ack_pclk <= request;
            if (capture) begin
                snap_valid_pclk <= 1'b1;
            end
        end
    end

    // dropped marker records
    // Drops are taken only while the link is up and the core domain is out of reset. A core reset
    // returns the record read pointers to zero, so a queue can read as full until the core side has
    // caught up, and the reset is seen here first, asynchronously.
    wire             link_up_pclk;
    wire [LANES-1:0] marker_drop;
    reg  [LANES-1:0] marker_err;

    cell_sync #(
        .WIDTH(1)
    ) u_link_up_sync (
        .clk(clk_pclk),
        .reset_n(pclk_rst_n),
        .d(link_up),
        .q(link_up_pclk)
    );

    assign marker_drop = record_drop & {LANES{link_up_pclk & pclk_core_rst_n}};

    always @(posedge clk_pclk) begin
        if (!pclk_rst_n) begin
            marker_err <= {LANES{1'b0}};
        end else begin
            marker_err <= (clear_now ? {LANES{1'b0}} : marker_err) | marker_drop;
        end
    end

    // clear held for sleeping lanes
    // A lane whose clock is stopped misses the clear edge. It cannot count while stopped, so the clear
    // is held until its gate next opens, which gives the same count.
    reg [LANES-1:0] clear_pending;

    always @(posedge clk_pclk) begin
        if (!pclk_rst_n) begin
            clear_pending <= {LANES{1'b0}};
        end else begin
            clear_pending <= (clear_pending | {LANES{clear_now}}) & ~pclk_lane_en;
        end
    end

    assign counter_clear = clear_pending | {LANES{clear_now}};

    // capture in one cycle, through a gate per lane that is open only then
    // The copies have no reset, so a pclk reset never changes a word that the ring may be reading. A lane
    // whose clear is still pending holds its count from before the clear, so it is captured as 0.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg  [15:0] err_held;
            reg  [15:0] idle_held;
            reg         marker_held;
            wire        clk_snap;

            assign snap_err_count[16*lane +: 16] = err_held;
            assign snap_idle_count[16*lane +: 16] = idle_held;
            assign snap_marker_err[lane] = marker_held;

            cell_clock_gate u_snap_gate (
                .clk(clk_pclk),
                .enable(capture),
                .scan_enable(scan_en),
                .gated_clk(clk_snap)
            );

            always @(posedge clk_snap) begin
                err_held <= clear_pending[lane] ? 16'd0 : error_count[16*lane +: 16];
                idle_held <= clear_pending[lane] ? 16'd0 : idle_count[16*lane +: 16];
                marker_held <= marker_err[lane];
            end
        end
    endgenerate

    // copies change only at a capture, also in reset
    always @(posedge clk_pclk) begin
        if (!$past(capture)) begin
            assert ({snap_err_count, snap_idle_count, snap_marker_err} ===
                    $past({snap_err_count, snap_idle_count, snap_marker_err}));
        end
    end

endmodule
