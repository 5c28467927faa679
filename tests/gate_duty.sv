// enabled cycles of every clock gate, over the whole run and while the link is up
module gate_duty (
    input clk,
    input enable
);

    longint cycles = 0;
    longint open_cycles = 0;
    longint link_cycles = 0;
    longint link_open_cycles = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        open_cycles <= open_cycles + longint'(enable);
        if (furling_lwc_tb.dut.sts_link_up) begin
            link_cycles <= link_cycles + 1;
            link_open_cycles <= link_open_cycles + longint'(enable);
        end
    end

    final begin
        $display("GATE %m %0d %0d %0d %0d", cycles, open_cycles, link_cycles, link_open_cycles);
    end

endmodule

bind cell_clock_gate gate_duty u_duty (
    .clk(clk),
    .enable(enable)
);
