// Bank BIST compare and zero sweep

module mbist_cmp (
    input  wire              clk_core,
    input  wire              clk,
    input  wire              rst_west_n,

    input  wire              bist_valid,
    input  wire              bist_op,
    input  wire [7:0]        bist_addr,
    input  wire              bist_data,
    input  wire              bist_clear,
    input  wire              bist_end,

    input  wire [12*64-1:0]  ram_data,

    output wire              bank_ren,
    output wire              bank_wen,
    output wire [6:0]        bank_addr,
    output wire              bank_data,

    output reg  [11:0]       fail,
    output wire              banks_ready,
    output wire              busy
);

    // Stage the reset
    reg rst_n;

    always @(posedge clk_core) begin
        rst_n <= rst_west_n;
    end

    // Register the march step, ignoring addresses of 128 and above
    reg       op_ren;
    reg       op_wen;
    reg [6:0] op_addr;
    reg       op_data;
    reg       compare;
    reg       expected;
    reg       sweeping;
    reg [6:0] sweep_addr;
    reg       dirty;

    wire step_ok = bist_valid & ~bist_addr[7];

    always @(posedge clk) begin
        if (!rst_n) begin
            op_ren <= 1'b0;
            op_wen <= 1'b0;
            compare <= 1'b0;
        end else begin
            op_ren <= step_ok & bist_op;
            op_wen <= step_ok & ~bist_op;
            compare <= op_ren;
        end
    end

    always @(posedge clk) begin
        op_addr <= bist_addr[6:0];
        op_data <= bist_data;
        expected <= op_data;
    end

    // Compare every bank in the cycle after the read
    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_bank
            wire mismatch = (ram_data[64*b +: 64] != {64{expected}});

            always @(posedge clk) begin
                if (!rst_n) begin
                    fail[b] <= 1'b0;
                end else if (bist_clear) begin
                    fail[b] <= 1'b0;
                end else if (compare & mismatch) begin
                    fail[b] <= 1'b1;
                end
            end
        end
    endgenerate

    // Sweep the banks to zero after reset and at the end of BIST
    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_addr <= 7'd0;
            dirty <= 1'b0;
        end else begin
            if (bist_end) begin
                sweeping <= 1'b1;
                sweep_addr <= 7'd0;
            end else if (sweeping) begin
                sweeping <= (sweep_addr != 7'd127);
                sweep_addr <= sweep_addr + 7'd1;
            end
            if (bist_end) begin
                dirty <= 1'b0;
            end else if (step_ok) begin
                dirty <= 1'b1;
            end
        end
    end

    assign bank_ren = op_ren;
    assign bank_wen = op_wen | (sweeping & rst_n);
    assign bank_addr = sweeping ? sweep_addr : op_addr;
    assign bank_data = op_data & ~sweeping;

    assign banks_ready = rst_n & ~sweeping & ~dirty;
    assign busy = op_ren | op_wen | compare | sweeping;

endmodule
