// Accumulation bank

module bank #(
    parameter INDEX = 0
) (
    input  wire        clk_core,
    input  wire        clk,
    input  wire        rst_west_n,
    input  wire        mbist_en,
    input  wire        test_mode,

    input  wire        acc_valid,
    input  wire [6:0]  acc_word,
    input  wire        acc_half,
    input  wire [31:0] acc_data,

    input  wire        rd_valid,
    input  wire [6:0]  rd_word,
    input  wire [3:0]  rd_phase,
    input  wire [1:0]  rd_beat,
    input  wire        rd_short,

    input  wire        clr_valid,
    input  wire [6:0]  clr_word,
    input  wire [3:0]  clr_phase,
    input  wire [1:0]  clr_beat,
    input  wire        clr_short,

    input  wire        bist_ren,
    input  wire        bist_wen,
    input  wire [6:0]  bist_addr,
    input  wire        bist_data,

    output wire [63:0] ram_data,
    output reg  [31:0] read_data,
    output reg         out_valid,
    output reg  [2:0]  out_slot,
    output wire        busy
);

    localparam [3:0] INDEX4 = INDEX;

    // Stage the reset
    reg rst_n;

    always @(posedge clk_core) begin
        rst_n <= rst_west_n;
    end

    // Find this bank's place in a readout beat as {hit, half, slot}.
    // Beats 3q to 3q+2 hold PRBs 2q and 2q+1, so every bank reads word q in them.
    function [4:0] place;
        input [3:0] phase;
        input [1:0] beat;
        input       short_beat;
        reg   [4:0] diff;
        reg   [3:0] r0;
        reg   [3:0] r1;
        reg   [4:0] pos1;
        reg   [1:0] beat0;
        reg   [1:0] beat1;
        reg         hit0;
        reg         hit1;
        begin
            diff = {1'b0, INDEX4} + 5'd12 - {1'b0, phase};
            r0 = (diff >= 5'd12) ? diff[3:0] - 4'd12 : diff[3:0];
            r1 = (r0 == 4'd0) ? 4'd11 : r0 - 4'd1;
            pos1 = {1'b0, r1} + 5'd12;
            beat0 = (r0 >= 4'd8) ? 2'd1 : 2'd0;
            beat1 = (pos1 >= 5'd16) ? 2'd2 : 2'd1;
            hit0 = (beat == beat0) & ~(short_beat & r0[2]);
            hit1 = (beat == beat1) & ~(short_beat & pos1[2]);
            place = {hit0 | hit1, hit1, hit1 ? pos1[2:0] : r0[2:0]};
        end
    endfunction

    wire [4:0] rd_place = place(rd_phase, rd_beat, rd_short);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] clr_place = place(clr_phase, clr_beat, clr_short);
    /* verilator lint_on UNUSEDSIGNAL */
    wire       rd_hit = rd_valid & rd_place[4];
    wire       clr_hit = clr_valid & clr_place[4];
    wire       clr_half = clr_place[3];

    // Track accumulation and readout
    reg        a1_valid;
    reg        a1_half;
    reg [6:0]  a1_word;
    reg [31:0] a1_data;
    reg        a2_valid;
    reg        a2_half;
    reg [6:0]  a2_word;
    reg [31:0] a2_data;
    reg        x1_valid;
    reg        x1_half;
    reg [2:0]  x1_slot;
    reg        read_issued;

    wire ren = acc_valid | rd_hit | bist_ren;

    always @(posedge clk) begin
        if (!rst_n) begin
            a1_valid <= 1'b0;
            a2_valid <= 1'b0;
            x1_valid <= 1'b0;
            out_valid <= 1'b0;
            read_issued <= 1'b0;
        end else begin
            a1_valid <= acc_valid;
            a2_valid <= a1_valid;
            x1_valid <= rd_hit;
            out_valid <= x1_valid;
            read_issued <= ren;
        end
    end

    always @(posedge clk) begin
        a1_half <= acc_half;
        a1_word <= acc_word;
        a1_data <= acc_data;
        a2_half <= a1_half;
        a2_word <= a1_word;
        a2_data <= a1_data;
        x1_half <= rd_place[3];
        x1_slot <= rd_place[2:0];
        out_slot <= x1_slot;
    end

    // Register the half read, beside the SRAM
    wire data_clk;
    wire read_half = a1_valid ? a1_half : x1_half;

    clk_gate u_data_gate (
        .clk         (clk),
        .enable      (read_issued | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        read_data <= read_half ? ram_data[63:32] : ram_data[31:0];
    end

    // Add and saturate
    wire [16:0] sum_i = {read_data[15], read_data[15:0]} + {a2_data[15], a2_data[15:0]};
    wire [16:0] sum_q = {read_data[31], read_data[31:16]} + {a2_data[31], a2_data[31:16]};
    wire        fits_i = (sum_i[16] == sum_i[15]);
    wire        fits_q = (sum_q[16] == sum_q[15]);
    wire [15:0] new_i = fits_i ? sum_i[15:0] : (sum_i[16] ? 16'h8000 : 16'h7fff);
    wire [15:0] new_q = fits_q ? sum_q[15:0] : (sum_q[16] ? 16'h8000 : 16'h7fff);
    wire [31:0] new_tone = {new_q, new_i};

    // Drive the SRAM ports
    wire [6:0]  raddr = ({7{acc_valid}} & acc_word)
                      | ({7{rd_hit}} & rd_word)
                      | ({7{bist_ren}} & bist_addr);
    wire        wen = a2_valid | clr_hit | bist_wen;
    wire [6:0]  waddr = ({7{a2_valid}} & a2_word)
                      | ({7{clr_hit}} & clr_word)
                      | ({7{bist_wen}} & bist_addr);
    wire [63:0] wdata = ({64{a2_valid}} & {new_tone, new_tone})
                      | {64{bist_wen & bist_data}};
    wire        mask_hi = (a2_valid & a2_half) | (clr_hit & clr_half) | bist_wen;
    wire        mask_lo = (a2_valid & ~a2_half) | (clr_hit & ~clr_half) | bist_wen;

    rf_128x64 u_ram (
        .clk       (clk),
        .rst_n     (rst_n),
        .mbist_en  (mbist_en),
        .test_mode (test_mode),
        .ren       (ren),
        .raddr     (raddr),
        .wen       (wen),
        .waddr     (waddr),
        .wdata     (wdata),
        .wmask     ({{32{mask_hi}}, {32{mask_lo}}}),
        .rdata     (ram_data)
    );

    assign busy = a1_valid | a2_valid | x1_valid | out_valid | read_issued;

endmodule
