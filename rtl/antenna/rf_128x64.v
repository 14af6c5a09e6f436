// Bank SRAM with separate read and write clock gates

module rf_128x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mbist_en,
    input  wire        test_mode,

    input  wire        ren,
    input  wire [6:0]  raddr,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output wire [63:0] rdata
);

    wire read_clk;
    wire write_clk;

    clk_gate u_read_gate (
        .clk         (clk),
        .enable      (ren | ~rst_n | mbist_en),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    clk_gate u_write_gate (
        .clk         (clk),
        .enable      (wen | ~rst_n | mbist_en),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_ram (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rdata_out (rdata)
    );

endmodule
