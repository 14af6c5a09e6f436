// Bank to egress read bus

module rd_xbar (
    input  wire [12*32-1:0]  read_data,
    input  wire [11:0]       valid,
    input  wire [12*3-1:0]   slot,
    output wire [255:0]      bus
);

    // Chain the banks' slots along the row
    wire [256*13-1:0] chain;

    assign chain[255:0] = 256'd0;

    genvar b;
    genvar s;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_bank
            wire [31:0]  tone = read_data[32*b +: 32];
            wire [255:0] drive;

            for (s = 0; s < 8; s = s + 1) begin : g_slot
                localparam [2:0] SLOT = s;
                assign drive[32*s +: 32] = {32{valid[b] & (slot[3*b +: 3] == SLOT)}} & tone;
            end

            assign chain[256*(b+1) +: 256] = chain[256*b +: 256] | drive;
        end
    endgenerate

    assign bus = chain[256*12 +: 256];

endmodule
