module pipe_ctrl #(
    parameter LANES = 16
) (
    input                      clk_pclk,
    input                      pclk_core_rst_sync_n,

    input      [2*LANES-1:0]   pipe_cfg_power_down,
    input                      pipe_cfg_rate,
    input      [4*LANES-1:0]   pipe_cfg_logical,
    input                      pipe_cfg_toggle,

    output reg [2*LANES-1:0]   pipe_power_down,
    output reg [LANES-1:0]     pipe_rx_standby,
    output reg                 pipe_rate,
    output reg [LANES-1:0]     pclk_lane_en,
    output reg [4*LANES-1:0]   lane_logical
);

    wire [4*LANES-1:0] identity_map;

    genvar map_lane;
    generate
        for (map_lane = 0; map_lane < LANES; map_lane = map_lane + 1) begin : g_identity
            assign identity_map[4*map_lane +: 4] = map_lane;
        end
    endgenerate

    wire toggle_sync;
    reg  toggle_seen;

    cell_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_toggle_sync (
        .clk(clk_pclk),
        .reset_n(pclk_core_rst_sync_n),
        .d(pipe_cfg_toggle),
        .q(toggle_sync)
    );

    // the configuration words are held by the core while the toggle crosses
    wire take = toggle_sync != toggle_seen;

    reg [LANES-1:0] lane_in_p1;
    integer lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_in_p1[lane] = pipe_cfg_power_down[2*lane +: 2] == 2'b10;
        end
    end

    always @(posedge clk_pclk) begin
        if (!pclk_core_rst_sync_n) begin
            toggle_seen <= 1'b0;
            pipe_power_down <= {2*LANES{1'b0}};
            pipe_rx_standby <= {LANES{1'b0}};
            pipe_rate <= 1'b1;
            pclk_lane_en <= {LANES{1'b1}};
            lane_logical <= identity_map;
        end else begin
            toggle_seen <= toggle_sync;
            if (take) begin
                pipe_power_down <= pipe_cfg_power_down;
                pipe_rx_standby <= lane_in_p1;
                pipe_rate <= pipe_cfg_rate;
                pclk_lane_en <= ~lane_in_p1;
                lane_logical <= pipe_cfg_logical;
            end
        end
    end

endmodule
