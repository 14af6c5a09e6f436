// Lane to bank crossbar

module wr_xbar #(
    parameter LANES = 6
) (
    input  wire                  clk_core,
    input  wire                  clk,
    input  wire                  rst_west_n,

    input  wire [32*LANES-1:0]   lane_tone,
    input  wire [4*LANES-1:0]    lane_bank,
    input  wire [7*LANES-1:0]    lane_word,
    input  wire [LANES-1:0]      lane_half,

    output reg  [11:0]           acc_valid,
    output reg  [12*7-1:0]       acc_word,
    output reg  [11:0]           acc_half,
    output reg  [12*32-1:0]      acc_data,
    output wire                  busy
);

    // Stage the reset
    reg rst_n;

    always @(posedge clk_core) begin
        rst_n <= rst_west_n;
    end

    genvar b;
    genvar j;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_bank
            localparam [3:0] INDEX = b;

            // Select the lane for this bank
            wire [LANES-1:0] sel;
            reg  [31:0]      tone;
            reg  [6:0]       word;
            reg              half;
            integer          n;

            for (j = 0; j < LANES; j = j + 1) begin : g_sel
                assign sel[j] = (lane_bank[4*j +: 4] == INDEX);
            end

            always @* begin
                tone = 32'd0;
                word = 7'd0;
                half = 1'b0;
                for (n = 0; n < LANES; n = n + 1) begin
                    tone = tone | ({32{sel[n]}} & lane_tone[32*n +: 32]);
                    word = word | ({7{sel[n]}} & lane_word[7*n +: 7]);
                    half = half | (sel[n] & lane_half[n]);
                end
            end

            // Register at the bank side
            always @(posedge clk) begin
                if (!rst_n) begin
                    acc_valid[b] <= 1'b0;
                end else begin
                    acc_valid[b] <= |sel;
                end
            end

            always @(posedge clk) begin
                acc_data[32*b +: 32] <= tone;
                acc_word[7*b +: 7] <= word;
                acc_half[b] <= half;
            end
        end
    endgenerate

    assign busy = |acc_valid;

endmodule
