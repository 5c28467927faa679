module cell_reset_sync (
    input  clk,
    input  async_reset_n,
    output sync_reset_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign sync_reset_n = stage2;

endmodule
