module cell_clock_mux (
    input  clock0,
    input  clock1,
    input  select,
    input  reset_n,
    output clock_out,
    output clock0_next,
    output clock1_enabled
);

    wire select_live;
    wire gated0;
    wire gated1;

    reg  select0_stage1;
    reg  select0_stage2;
    reg  enable0;
    reg  select1_stage1;
    reg  enable1;

    // reset forces the select to clock0, so the output returns there while reset is held
    assign select_live = select & reset_n;

    // clock0 side
    // The third flop lets clock0_next announce the gate one cycle ahead from a synchronized value.
    always @(posedge clock0) begin
        select0_stage1 <= ~select_live & ~enable1;
        select0_stage2 <= select0_stage1;
        enable0 <= select0_stage2;
    end

    // clock1 side
    // The clear is asynchronous because clock1 may be held while reset is asserted.
    always @(posedge clock1 or negedge reset_n) begin
        if (!reset_n) begin
            select1_stage1 <= 1'b0;
            enable1 <= 1'b0;
        end else begin
            select1_stage1 <= select_live & ~enable0;
            enable1 <= select1_stage1;
        end
    end

    // latch-based gates switch only while their clock is low
    ICGx1_ASAP7_75t_R u_gate0 (
        .CLK(clock0),
        .ENA(enable0),
        .SE(1'b0),
        .GCLK(gated0)
    );

    ICGx1_ASAP7_75t_R u_gate1 (
        .CLK(clock1),
        .ENA(enable1),
        .SE(1'b0),
        .GCLK(gated1)
    );

    OR2x2_ASAP7_75t_R u_merge (
        .A(gated0),
        .B(gated1),
        .Y(clock_out)
    );

    assign clock0_next = select0_stage2;
    assign clock1_enabled = enable1;

endmodule
