module clock_reset #(
    parameter LANES = 16
) (
    input              core_pll,
    input              core_rst_n,
    input              pclk,
    input              pclk_rst_n,
    input              ring_clk,
    input              ring_rst_n,
    input              scan_clk,
    input              test_mode,
    input              scan_en,

    input              rate_half,
    input  [LANES-1:0] pclk_lane_en,

    output             clk_core,
    output             clk_pclk,
    output             clk_ring,
    output [LANES-1:0] clk_pclk_lane,

    output             core_rst_sync_n,
    output             pclk_rst_sync_n,
    output             ring_rst_sync_n,
    output             pclk_core_rst_sync_n,
    output             pclk_down_core,
    output             sts_core_edge
);

    wire pll_rst_sync_n;
    wire core_div2;
    wire core_muxed;
    wire full_next;
    wire half_enabled;
    reg  core_edge;

    // divider and rate mux at the core_pll pin
    // The rate mux takes the raw reset because the divider is held while it is asserted. Its release
    // is harmless, because rate_half is low by then.
    cell_reset_sync u_pll_rst_sync (
        .clk(core_pll),
        .async_reset_n(core_rst_n),
        .sync_reset_n(pll_rst_sync_n)
    );

    cell_clock_div2 u_core_div2 (
        .clk(core_pll),
        .reset_n(pll_rst_sync_n),
        .clk_div2(core_div2)
    );

    cell_clock_mux u_rate_mux (
        .clock0(core_pll),
        .clock1(core_div2),
        .select(rate_half),
        .reset_n(core_rst_n),
        .clock_out(core_muxed),
        .clock0_next(full_next),
        .clock1_enabled(half_enabled)
    );

    // marks the core_pll cycles that end in a core clock edge
    // In HALF the divider is low in the cycle before its rising edge, so the flop takes the divider's present value.
    always @(posedge core_pll) begin
        core_edge <= full_next | (half_enabled & core_div2);
    end

    assign sts_core_edge = core_edge;

    // test muxes on the three roots
    cell_test_mux u_core_test_mux (
        .clk(core_muxed),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .clk_out(clk_core)
    );

    cell_test_mux u_pclk_test_mux (
        .clk(pclk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .clk_out(clk_pclk)
    );

    cell_test_mux u_ring_test_mux (
        .clk(ring_clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .clk_out(clk_ring)
    );

    // reset synchronizers
    cell_reset_sync u_core_rst_sync (
        .clk(clk_core),
        .async_reset_n(core_rst_n),
        .sync_reset_n(core_rst_sync_n)
    );

    cell_reset_sync u_pclk_rst_sync (
        .clk(clk_pclk),
        .async_reset_n(pclk_rst_n),
        .sync_reset_n(pclk_rst_sync_n)
    );

    cell_reset_sync u_ring_rst_sync (
        .clk(clk_ring),
        .async_reset_n(ring_rst_n),
        .sync_reset_n(ring_rst_sync_n)
    );

    cell_reset_sync u_pclk_core_rst_sync (
        .clk(clk_pclk),
        .async_reset_n(core_rst_n),
        .sync_reset_n(pclk_core_rst_sync_n)
    );

    // pclk reset seen from the core
    cell_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_pclk_down_sync (
        .clk(clk_core),
        .reset_n(core_rst_sync_n),
        .d(~pclk_rst_sync_n),
        .q(pclk_down_core)
    );

    // pclk lane gates, open while the pclk domain is in reset
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cell_clock_gate u_pclk_gate (
                .clk(clk_pclk),
                .enable(pclk_lane_en[lane] | ~pclk_rst_sync_n),
                .scan_enable(scan_en),
                .gated_clk(clk_pclk_lane[lane])
            );
        end
    endgenerate

endmodule
