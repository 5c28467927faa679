module cell_clock_div2 (
    input  clk,
    input  reset_n,
    output clk_div2
);

    reg divided;

    always @(posedge clk) begin
        if (!reset_n) begin
            divided <= 1'b0;
        end else begin
            divided <= ~divided;
        end
    end

    assign clk_div2 = divided;

endmodule
