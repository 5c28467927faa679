module sram_64x64 (
    input         wclk,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata,
    input         rclk,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata
);

    fakeregfile_64x64 u_macro (
        .rdata_out(rdata),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}}),
        .raddr_in(raddr),
        .waddr_in(waddr),
        .wen_in(wen),
        .ren_in(ren),
        .wclk(wclk),
        .rclk(rclk)
    );

endmodule
