module reg_ring #(
    parameter LANES = 16
) (
    input                  clk_ring,
    input                  ring_rst_n,
    input                  ring_rst_sync_n,

    input  [15:0]          ring_in,
    input                  ring_in_valid,
    output reg [15:0]      ring_out,
    output                 ring_out_valid,

    output reg             commit_req,
    output reg [186:0]     commit_cfg,
    input                  commit_ack,

    output reg             snap_req,
    output reg             snap_clear,
    input                  snap_ack_core,
    input                  snap_ack_pclk,
    input                  snap_valid_core,
    input                  snap_valid_pclk,

    input  [15:0]          snap_status,
    input  [15:0]          snap_est_util,
    input  [15:0]          snap_est_txq,
    input  [15:0]          snap_est_idle,
    input  [15:0]          snap_deskew_err,
    input  [15:0]          snap_link_err,
    input  [15:0]          snap_marker_err,
    input  [16*LANES-1:0]  snap_err_count,
    input  [16*LANES-1:0]  snap_idle_count
);

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_COMMIT        = 8'h01;
    localparam [7:0] ADDR_CONFIG        = 8'h02;
    localparam [7:0] ADDR_EST_K         = 8'h03;
    localparam [7:0] ADDR_THR_UTIL_LOW  = 8'h04;
    localparam [7:0] ADDR_THR_UTIL_HIGH = 8'h05;
    localparam [7:0] ADDR_THR_TXQ_LOW   = 8'h06;
    localparam [7:0] ADDR_THR_TXQ_HIGH  = 8'h07;
    localparam [7:0] ADDR_THR_IDLE      = 8'h08;
    localparam [7:0] ADDR_LANE_MAP0     = 8'h09;
    localparam [7:0] ADDR_LANE_MAP1     = 8'h0A;
    localparam [7:0] ADDR_LANE_MAP2     = 8'h0B;
    localparam [7:0] ADDR_LANE_MAP3     = 8'h0C;
    localparam [7:0] ADDR_RETRAIN       = 8'h0D;
    localparam [7:0] ADDR_TICK_LEN      = 8'h0E;
    localparam [7:0] ADDR_STATUS        = 8'h10;
    localparam [7:0] ADDR_EST_UTIL      = 8'h11;
    localparam [7:0] ADDR_EST_TXQ       = 8'h12;
    localparam [7:0] ADDR_EST_IDLE      = 8'h13;
    localparam [7:0] ADDR_SNAPSHOT      = 8'h14;
    localparam [7:0] ADDR_DESKEW_ERR    = 8'h15;
    localparam [7:0] ADDR_LINK_ERR      = 8'h16;
    localparam [7:0] ADDR_MARKER_ERR    = 8'h17;
    localparam [7:0] ADDR_ERR_COUNT     = 8'h20;
    localparam [7:0] ADDR_IDLE_COUNT    = 8'h30;

    // input stage
    reg [15:0] in_word;
    reg        in_valid;
    reg        in_is_data;
    reg        expect_data;
    reg        first_cycle;

    // frame carried out by this node
    reg        frame_read;
    reg        frame_write;
    reg [7:0]  frame_address;

    // shadows
    reg [12:0] shadow_config;
    reg [11:0] shadow_est_k;
    reg [8:0]  shadow_thr_util_low;
    reg [8:0]  shadow_thr_util_high;
    reg [15:0] shadow_thr_txq_low;
    reg [15:0] shadow_thr_txq_high;
    reg [15:0] shadow_thr_idle;
    reg [63:0] shadow_lane_map;
    reg [15:0] shadow_retrain;
    reg [15:0] shadow_tick_len;

    // handshakes
    wire commit_ack_sync;
    wire snap_ack_core_sync;
    wire snap_ack_pclk_sync;
    wire commit_busy;
    wire snap_busy;

    // acknowledge and valid synchronizers
    // These take the raw ring_rst_n, so they show the other domains' levels by the node's first word, which
    // behind ring_rst_sync_n would still meet their reset values. Their asynchronous release is harmless, since
    // each flop either keeps its reset value or takes its input.
    cell_sync #(
        .WIDTH(3),
        .RESET_VALUE(3'b111)
    ) u_ack_sync (
        .clk(clk_ring),
        .reset_n(ring_rst_n),
        .d({commit_ack, snap_ack_core, snap_ack_pclk}),
        .q({commit_ack_sync, snap_ack_core_sync, snap_ack_pclk_sync})
    );

    assign commit_busy = commit_req | commit_ack_sync;
    assign snap_busy = snap_req | snap_ack_core_sync | snap_ack_pclk_sync;

    // snapshot copies valid since a reset of their domain
    wire snap_valid_core_sync;
    wire snap_valid_pclk_sync;

    cell_sync #(
        .WIDTH(2)
    ) u_valid_sync (
        .clk(clk_ring),
        .reset_n(ring_rst_n),
        .d({snap_valid_core, snap_valid_pclk}),
        .q({snap_valid_core_sync, snap_valid_pclk_sync})
    );

    wire [15:0] core_mask = {16{snap_valid_core_sync}};
    wire [15:0] pclk_mask = {16{snap_valid_pclk_sync}};

    // header fields
    wire [3:0] hop_count = in_word[15:12];
    wire       is_write = in_word[11];
    wire       is_done = in_word[10];
    wire       is_busy = in_word[9];
    wire [7:0] address = in_word[7:0];

    wire       header = in_valid & ~in_is_data;
    wire       data = in_valid & in_is_data;
    wire       carry_out = header & ~is_done & ~is_busy & (hop_count == 4'd0);
    wire       passing_hop = header & ~is_done & ~is_busy & (hop_count != 4'd0);

    wire       shadow_address = (address >= ADDR_CONFIG) & (address <= ADDR_TICK_LEN);
    wire       snapshot_address = ((address >= ADDR_STATUS) & (address <= ADDR_EST_IDLE)) |
                                  (address == ADDR_DESKEW_ERR) |
                                  (address == ADDR_LINK_ERR) |
                                  (address == ADDR_MARKER_ERR) |
                                  (((address[7:4] == ADDR_ERR_COUNT[7:4]) | (address[7:4] == ADDR_IDLE_COUNT[7:4])) &
                                   ({1'b0, address[3:0]} < LANES));
    wire       refuse = (commit_busy & is_write & (shadow_address | (address == ADDR_COMMIT))) |
                        (snap_busy & ~is_write & snapshot_address) |
                        (snap_busy & is_write & (address == ADDR_SNAPSHOT));

    // read data
    reg [15:0] read_value;
    wire       counter_address = ({1'b0, frame_address[3:0]} < LANES);
    always @(*) begin
        read_value = 16'h0000;
        case (frame_address)
            ADDR_ID:            read_value = 16'h1C16;
            ADDR_COMMIT:        read_value = {15'd0, commit_busy};
            ADDR_CONFIG:        read_value = {3'd0, shadow_config};
            ADDR_EST_K:         read_value = {4'd0, shadow_est_k};
            ADDR_THR_UTIL_LOW:  read_value = {7'd0, shadow_thr_util_low};
            ADDR_THR_UTIL_HIGH: read_value = {7'd0, shadow_thr_util_high};
            ADDR_THR_TXQ_LOW:   read_value = shadow_thr_txq_low;
            ADDR_THR_TXQ_HIGH:  read_value = shadow_thr_txq_high;
            ADDR_THR_IDLE:      read_value = shadow_thr_idle;
            ADDR_LANE_MAP0:     read_value = shadow_lane_map[15:0];
            ADDR_LANE_MAP1:     read_value = shadow_lane_map[31:16];
            ADDR_LANE_MAP2:     read_value = shadow_lane_map[47:32];
            ADDR_LANE_MAP3:     read_value = shadow_lane_map[63:48];
            ADDR_RETRAIN:       read_value = shadow_retrain;
            ADDR_TICK_LEN:      read_value = shadow_tick_len;
            ADDR_STATUS:        read_value = snap_status & core_mask;
            ADDR_EST_UTIL:      read_value = snap_est_util & core_mask;
            ADDR_EST_TXQ:       read_value = snap_est_txq & core_mask;
            ADDR_EST_IDLE:      read_value = snap_est_idle & core_mask;
            ADDR_SNAPSHOT:      read_value = {15'd0, snap_busy};
            ADDR_DESKEW_ERR:    read_value = snap_deskew_err & core_mask;
            ADDR_LINK_ERR:      read_value = snap_link_err & core_mask;
            ADDR_MARKER_ERR:    read_value = snap_marker_err & pclk_mask;
            default:            read_value = 16'h0000;
        endcase
        if (counter_address & (frame_address[7:4] == ADDR_ERR_COUNT[7:4])) begin
            read_value = snap_err_count[16*frame_address[3:0] +: 16] & pclk_mask;
        end
        if (counter_address & (frame_address[7:4] == ADDR_IDLE_COUNT[7:4])) begin
            read_value = snap_idle_count[16*frame_address[3:0] +: 16] & pclk_mask;
        end
    end

    // frame phase
    // The phase runs through a ring reset, so it is right at the release whichever edge the synchronizer
    // releases on. A frame is two consecutive valid words, so an idle cycle always ends one.
    always @(posedge clk_ring) begin
        expect_data <= ring_in_valid & ~expect_data;
    end

    // input stage
    // A data word in the first cycle out of reset belongs to a header that the reset dropped, so it is
    // dropped as well and the frame is lost whole.
    always @(posedge clk_ring) begin
        if (!ring_rst_sync_n) begin
            in_word <= 16'h0000;
            in_valid <= 1'b0;
            in_is_data <= 1'b0;
            first_cycle <= 1'b1;
        end else begin
            in_word <= ring_in;
            in_valid <= ring_in_valid & ~(expect_data & first_cycle);
            in_is_data <= expect_data;
            first_cycle <= 1'b0;
        end
    end

    // output stage
    reg out_valid;

    always @(posedge clk_ring) begin
        if (!ring_rst_sync_n) begin
            ring_out <= 16'h0000;
            out_valid <= 1'b0;
            frame_read <= 1'b0;
            frame_write <= 1'b0;
            frame_address <= 8'h00;
        end else begin
            out_valid <= in_valid;
            ring_out <= in_word;
            if (header) begin
                frame_read <= carry_out & ~refuse & ~is_write;
                frame_write <= carry_out & ~refuse & is_write;
                frame_address <= address;
            end
            if (passing_hop) begin
                ring_out[15:12] <= hop_count - 4'd1;
            end
            if (carry_out & refuse) begin
                ring_out[9] <= 1'b1;
            end
            if (carry_out & ~refuse) begin
                ring_out[10] <= 1'b1;
            end
            if (data & frame_read) begin
                ring_out <= read_value;
            end
        end
    end

    // The synchronizer output falls as soon as ring_rst_n is asserted, so the gate stops a word launched
    // before the assertion from leaving in the first ring_clk cycle of the reset.
    assign ring_out_valid = out_valid & ring_rst_sync_n;

    // shadow writes
    wire write_data = data & frame_write;

    always @(posedge clk_ring) begin
        if (!ring_rst_sync_n) begin
            shadow_config <= 13'h0028;
            shadow_est_k <= 12'h444;
            shadow_thr_util_low <= 9'h040;
            shadow_thr_util_high <= 9'h0C0;
            shadow_thr_txq_low <= 16'h0010;
            shadow_thr_txq_high <= 16'h0100;
            shadow_thr_idle <= 16'h0100;
            shadow_lane_map <= 64'hFEDC_BA98_7654_3210;
            shadow_retrain <= 16'h0000;
            shadow_tick_len <= 16'h0F00;
        end else if (write_data) begin
            case (frame_address)
                ADDR_CONFIG:        shadow_config <= in_word[12:0];
                ADDR_EST_K:         shadow_est_k <= in_word[11:0];
                ADDR_THR_UTIL_LOW:  shadow_thr_util_low <= in_word[8:0];
                ADDR_THR_UTIL_HIGH: shadow_thr_util_high <= in_word[8:0];
                ADDR_THR_TXQ_LOW:   shadow_thr_txq_low <= in_word;
                ADDR_THR_TXQ_HIGH:  shadow_thr_txq_high <= in_word;
                ADDR_THR_IDLE:      shadow_thr_idle <= in_word;
                ADDR_LANE_MAP0:     shadow_lane_map[15:0] <= in_word;
                ADDR_LANE_MAP1:     shadow_lane_map[31:16] <= in_word;
                ADDR_LANE_MAP2:     shadow_lane_map[47:32] <= in_word;
                ADDR_LANE_MAP3:     shadow_lane_map[63:48] <= in_word;
                ADDR_RETRAIN:       shadow_retrain <= in_word;
                ADDR_TICK_LEN:      shadow_tick_len <= in_word;
                ADDR_COMMIT:        shadow_retrain <= 16'h0000;
                default:            shadow_retrain <= shadow_retrain;
            endcase
        end
    end

    // commit handshake
    wire commit_start = write_data & (frame_address == ADDR_COMMIT);

    always @(posedge clk_ring) begin
        if (!ring_rst_sync_n) begin
            commit_req <= 1'b0;
        end else if (commit_start) begin
            commit_req <= 1'b1;
        end else if (commit_ack_sync) begin
            commit_req <= 1'b0;
        end
    end

    // The buffer has no reset, so a ring reset during the handshake leaves what the core may still capture.
    always @(posedge clk_ring) begin
        if (commit_start) begin
            commit_cfg <= {shadow_tick_len, shadow_retrain, shadow_lane_map, shadow_thr_idle, shadow_thr_txq_high,
                           shadow_thr_txq_low, shadow_thr_util_high, shadow_thr_util_low, shadow_est_k, shadow_config};
        end
    end

    // commit buffer stable while the request is high
    always @(posedge clk_ring) begin
        if (ring_rst_sync_n & $past(ring_rst_sync_n) & commit_req & $past(commit_req)) begin
            assert (commit_cfg == $past(commit_cfg));
        end
    end

    // snapshot handshake
    wire snap_start = write_data & (frame_address == ADDR_SNAPSHOT);

    always @(posedge clk_ring) begin
        if (!ring_rst_sync_n) begin
            snap_req <= 1'b0;
        end else if (snap_start) begin
            snap_req <= 1'b1;
        end else if (snap_ack_core_sync & snap_ack_pclk_sync) begin
            snap_req <= 1'b0;
        end
    end

    always @(posedge clk_ring) begin
        if (snap_start) begin
            snap_clear <= in_word[0];
        end
    end

endmodule
