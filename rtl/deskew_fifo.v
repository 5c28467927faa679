module deskew_fifo (
    input             clk_pclk,
    input             clk_pclk_lane,
    input             pclk_rst_n,
    input             pclk_lane_en,
    input             scan_en,
    input             write_valid,
    input      [63:0] write_data,
    input             record_push,
    input      [7:0]  record_seq,
    input             record_switch,
    input      [2:0]  record_width,

    input             clk_core,
    input             core_rst_n,
    input             core_lane_en,
    input             flush,
    input             running,
    input             hunting,
    input             start,
    input             switch_take,
    input             marker_pass,
    input             active,
    input             read_enable,
    input             hold,
    output reg [63:0] read_data,
    output reg        readable1,
    output reg        readable2,
    output reg        readable3,
    output reg        unread,
    output reg        overflow,
    output reg        at_marker,
    output reg        at_switch,
    output            parked,
    output reg        head_valid,
    output reg [7:0]  head_seq,
    output reg [2:0]  head_width,
    output reg        record_arrive,
    output            record_drop
);

    // write pointer, pclk side
    reg  [6:0]  write_ptr;
    reg  [6:0]  write_gray;
    wire [6:0]  write_ptr_next;

    assign write_ptr_next = write_ptr + {6'd0, write_valid};

    always @(posedge clk_pclk_lane) begin
        if (!pclk_rst_n) begin
            write_ptr <= 7'd0;
            write_gray <= 7'd0;
        end else begin
            write_ptr <= write_ptr_next;
            write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
        end
    end

    // marker record queue, pclk side
    // The record is written as the marker leaves the input register. The first data word after the marker
    // reaches the SRAM two cycles later, and the write pointer covering it is published at that edge, so the
    // record pointer always leads by two pclk cycles. A marker that finds the queue full is dropped.
    wire [75:0] record_words;
    reg  [2:0]  record_wptr;
    reg  [2:0]  record_wgray;
    wire [2:0]  record_wptr_next;
    wire [2:0]  record_rgray_pclk;
    wire [2:0]  record_rptr_pclk;
    wire        record_full;
    wire        record_write;
    wire [18:0] record_word;
    wire        lane_open;

    assign record_wptr_next = record_wptr + 3'd1;
    assign record_rptr_pclk = {record_rgray_pclk[2], record_rgray_pclk[2] ^ record_rgray_pclk[1], record_rgray_pclk[2] ^ record_rgray_pclk[1] ^ record_rgray_pclk[0]};
    assign record_full = (record_wptr[2] != record_rptr_pclk[2]) & (record_wptr[1:0] == record_rptr_pclk[1:0]);
    assign record_write = record_push & ~record_full;
    assign record_word = {write_ptr_next, record_seq, record_switch, record_width};

    // the gates on the pclk root repeat the lane gate's own enable
    assign lane_open = pclk_lane_en | ~pclk_rst_n;

    // a drop counts only in a cycle in which the lane's own clock runs
    assign record_drop = record_push & record_full & pclk_lane_en;

    always @(posedge clk_pclk_lane) begin
        if (!pclk_rst_n) begin
            record_wptr <= 3'd0;
            record_wgray <= 3'd0;
        end else if (record_write) begin
            record_wptr <= record_wptr_next;
            record_wgray <= record_wptr_next ^ (record_wptr_next >> 1);
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_record
            localparam [1:0] INDEX = entry;

            reg  [18:0] record_mem;
            wire        clk_record;

            assign record_words[19 * entry +: 19] = record_mem;

            cell_clock_gate u_record_gate (
                .clk(clk_pclk),
                .enable(record_write & (record_wptr[1:0] == INDEX) & lane_open),
                .scan_enable(scan_en),
                .gated_clk(clk_record)
            );

            always @(posedge clk_record) begin
                record_mem <= record_word;
            end
        end
    endgenerate

    // pointer crossings
    wire [6:0] write_gray_core;
    wire [2:0] record_wgray_core;
    reg  [2:0] record_rgray;

    cell_sync #(
        .WIDTH(7)
    ) u_write_sync (
        .clk(clk_core),
        .reset_n(core_rst_n),
        .d(write_gray),
        .q(write_gray_core)
    );

    cell_sync #(
        .WIDTH(3)
    ) u_record_write_sync (
        .clk(clk_core),
        .reset_n(core_rst_n),
        .d(record_wgray),
        .q(record_wgray_core)
    );

    cell_sync #(
        .WIDTH(3)
    ) u_record_read_sync (
        .clk(clk_pclk_lane),
        .reset_n(pclk_rst_n),
        .d(record_rgray),
        .q(record_rgray_pclk)
    );

    // write pointer in binary, core side
    reg  [6:0] write_bin;
    wire [6:0] write_bin_next;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_gray
            assign write_bin_next[bit_index] = ^write_gray_core[6:bit_index];
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            write_bin <= 7'd0;
        end else begin
            write_bin <= write_bin_next;
        end
    end

    // record queue head
    reg  [6:0]  read_ptr;
    reg  [2:0]  record_rptr;
    reg  [6:0]  head_addr;
    reg         head_switch;
    reg         switch_missed;
    wire [18:0] record_entry;
    wire        record_ready;
    wire [6:0]  unread_count;
    wire [6:0]  read_ptr_plus1;
    wire [6:0]  read_ptr_plus2;
    wire [2:0]  write_at;
    wire [2:0]  marker_at;
    wire        release_run;
    wire        release_down;
    wire        release_take;
    wire        release_idle;
    wire        head_release;
    wire        refill;
    wire [2:0]  record_rptr_next;
    wire [2:0]  record_wptr_core;

    assign record_entry = record_words[19 * record_rptr[1:0] +: 19];
    assign record_ready = record_wgray_core != record_rgray;
    assign record_rptr_next = record_rptr + 3'd1;
    assign record_wptr_core = {record_wgray_core[2], record_wgray_core[2] ^ record_wgray_core[1], record_wgray_core[2] ^ record_wgray_core[1] ^ record_wgray_core[0]};

    // distances to the writer and to the marker
    // The flags test the read pointer and its next two values for equality rather than subtract, since
    // the subtraction was the longest path into them once placed. write_at[k] is unread_count == k, and
    // marker_at[k] is head_addr - read_ptr == k.
    assign unread_count = write_bin - read_ptr;
    assign read_ptr_plus1 = read_ptr + 7'd1;
    assign read_ptr_plus2 = read_ptr + 7'd2;
    assign write_at = {write_bin == read_ptr_plus2, write_bin == read_ptr_plus1, write_bin == read_ptr};
    assign marker_at = {head_addr == read_ptr_plus2, head_addr == read_ptr_plus1, head_addr == read_ptr};

    assign parked = ~active & head_valid & head_switch;

    // record release
    // Every marker stops the reads until all active lanes stand at their records. While the link is down
    // a lane keeps only its newest record, and drops it once the words after it would overflow. An idle
    // lane on a running link keeps a switch record and parks on it.
    assign release_run = active & running & marker_pass & head_valid & ~head_switch & marker_at[0];
    assign release_take = switch_take & head_valid & head_switch;
    assign release_idle = running & ~active & head_valid & (~head_switch | overflow | switch_missed);
    assign release_down = ~running & head_valid & overflow;
    assign head_release = release_run | release_take | release_idle | release_down;
    assign refill = record_ready & (hunting | (running & (~head_valid | head_release)));

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            record_rptr <= 3'd0;
            record_rgray <= 3'd0;
            head_valid <= 1'b0;
            record_arrive <= 1'b0;
        end else if (flush) begin
            record_rptr <= record_wptr_core;
            record_rgray <= record_wgray_core;
            head_valid <= 1'b0;
            record_arrive <= 1'b0;
        end else begin
            if (refill) begin
                record_rptr <= record_rptr_next;
                record_rgray <= record_rptr_next ^ (record_rptr_next >> 1);
                head_valid <= 1'b1;
            end else if (head_release) begin
                head_valid <= 1'b0;
            end
            record_arrive <= refill;
        end
    end

    // a switch taken before this lane's switch record arrived leaves that record stale
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            switch_missed <= 1'b0;
        end else if (flush) begin
            switch_missed <= 1'b0;
        end else if (switch_take & ~(head_valid & head_switch)) begin
            switch_missed <= 1'b1;
        end else if (head_valid & ~head_switch) begin
            switch_missed <= 1'b0;
        end else if (release_idle & head_switch) begin
            switch_missed <= 1'b0;
        end
    end

    // record head
    // The load enable stays behind the gate, so the head registers, which take the queue entry across from
    // pclk, keep a qualifier of their own. Its else branch runs only in shift.
    wire head_load;
    wire clk_head;

    assign head_load = refill;

    cell_clock_gate u_head_gate (
        .clk(clk_core),
        .enable(head_load),
        .scan_enable(scan_en),
        .gated_clk(clk_head)
    );

    always @(posedge clk_head) begin
        if (head_load) begin
            head_addr <= record_entry[18:12];
            head_seq <= record_entry[11:4];
            head_switch <= record_entry[3];
            head_width <= record_entry[2:0];
        end
    end

    // read pointer
    // An idle lane discards everything up to a switch marker and parks there, so that an upshift can
    // start it at the same stream position as the lanes already in use.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            read_ptr <= 7'd0;
        end else if (flush) begin
            read_ptr <= write_bin;
        end else if (active & start) begin
            read_ptr <= head_addr;
        end else if (active & running) begin
            read_ptr <= read_ptr + {6'd0, read_enable & ~hold};
        end else if (refill & (hunting | record_entry[3])) begin
            read_ptr <= record_entry[18:12];
        end else if (head_valid & ~release_idle & ~release_down & (~running | head_switch)) begin
            read_ptr <= head_addr;
        end else begin
            read_ptr <= write_bin;
        end
    end

    // lockstep flags
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            readable1 <= 1'b0;
            readable2 <= 1'b0;
            readable3 <= 1'b0;
            unread <= 1'b0;
            overflow <= 1'b0;
            at_marker <= 1'b0;
            at_switch <= 1'b0;
        end else begin
            readable1 <= ~write_at[0] & (~head_valid | ~marker_at[0]);
            readable2 <= ~(|write_at[1:0]) & (~head_valid | ~(|marker_at[1:0]));
            readable3 <= ~(|write_at) & (~head_valid | ~(|marker_at));
            unread <= ~write_at[0];
            overflow <= unread_count >= 7'd60;
            at_marker <= head_valid & marker_at[0];
            at_switch <= head_valid & head_switch & marker_at[0];
        end
    end

    // deskew memory and lane read register
    // Each macro pin has a gate of its own, so the macro sees an edge only when it reads or writes. The
    // read clock and the read register stop under a hold, so no entry is read and lost while the register
    // holds its word.
    wire        read_strobe;
    wire        read_clock_enable;
    wire        read_data_enable;
    wire        write_clock_enable;
    wire        clk_read;
    wire        clk_write;
    wire        clk_read_data;
    wire [63:0] sram_data;
    reg         read_done;

    assign read_strobe = read_enable & active;
    assign read_clock_enable = read_strobe & core_lane_en;
    assign read_data_enable = read_done & core_lane_en;
    assign write_clock_enable = write_valid & lane_open;

    cell_clock_gate u_read_gate (
        .clk(clk_core),
        .enable(read_clock_enable),
        .scan_enable(scan_en),
        .gated_clk(clk_read)
    );

    cell_clock_gate u_write_gate (
        .clk(clk_pclk),
        .enable(write_clock_enable),
        .scan_enable(scan_en),
        .gated_clk(clk_write)
    );

    sram_64x64 u_sram (
        .wclk(clk_write),
        .wen(write_valid),
        .waddr(write_ptr[5:0]),
        .wdata(write_data),
        .rclk(clk_read),
        .ren(read_strobe),
        .raddr(read_ptr[5:0]),
        .rdata(sram_data)
    );

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            read_done <= 1'b0;
        end else if (core_lane_en) begin
            read_done <= read_strobe;
        end
    end

    cell_clock_gate u_read_data_gate (
        .clk(clk_core),
        .enable(read_data_enable),
        .scan_enable(scan_en),
        .gated_clk(clk_read_data)
    );

    always @(posedge clk_read_data) begin
        read_data <= sram_data;
    end

    // a read clock edge for every read taken and none without one, and the word taken before the next
    always @(posedge clk_core) begin
        if (core_rst_n) begin
            assert (read_clock_enable == (active & running & read_enable & ~hold));
            assert (!(read_clock_enable & read_done) | read_data_enable);
            assert (!read_data_enable | (read_done & ~hold));
        end
    end

endmodule
