// PRS antenna partition

// The lanes, 3 to 6; the block is delivered at 6. A build may set another
// value with the define VADUZ_LANES.
`ifndef VADUZ_LANES
`define VADUZ_LANES 6
`endif

module prs_antenna #(
    parameter LANES = `VADUZ_LANES
) (
    input  wire                  clk_core,
    input  wire                  rst_core_n,
    input  wire                  test_mode,
    input  wire                  mbist_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  scan_en,
    input  wire [7:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]            scan_out,

    input  wire [255:0]          tone_data,
    input  wire                  tone_valid,
    input  wire                  tone_last,
    input  wire                  tone_first,
    output wire                  tone_ready,

    output wire [255:0]          est_data,
    output wire                  est_valid,
    output wire                  est_last,
    input  wire                  est_ready,

    input  wire                  bc_active,
    input  wire                  bc_desc_valid,
    input  wire [1:0]            bc_desc_comb,
    input  wire [3:0]            bc_desc_off,
    input  wire [7:0]            bc_desc_nprb,
    input  wire                  bc_step_valid,
    input  wire                  bc_step_first,
    input  wire [LANES-1:0]      bc_step_lanes,
    input  wire [1:0]            bc_step_comb,
    input  wire [3:0]            bc_step_off,
    input  wire [3:0]            bc_step_shift,
    input  wire [2*LANES-1:0]    bc_step_gold,
    input  wire [16*LANES-1:0]   bc_step_cos,
    input  wire [16*LANES-1:0]   bc_step_sin,
    input  wire                  bc_rd_valid,
    input  wire [7:0]            bc_rd_nprb,
    input  wire                  bc_bist_valid,
    input  wire                  bc_bist_op,
    input  wire [7:0]            bc_bist_addr,
    input  wire                  bc_bist_data,
    input  wire                  bc_bist_clear,
    input  wire                  bc_bist_end,

    output reg                   st_credit,
    output reg                   st_sym_done,
    output reg                   st_err_short,
    output reg                   st_err_long,
    output reg                   st_rd_done,
    output reg                   st_ready,
    output reg                   st_idle,
    output reg  [11:0]           st_bist_fail
);

    // Tie off scan until the chains are stitched after placement
    assign scan_out = 8'd0;

    // Register the reset at the west edge
    reg rst_west_n;
    reg rst_n;

    always @(posedge clk_core) begin
        rst_west_n <= rst_core_n;
        rst_n <= rst_west_n;
    end

    // Gate the instance clock. The enable is registered from the raw bc_active so that
    // the gate opens in the cycle after it rises, and stays open until all is idle.
    reg  active;
    reg  gate_open;
    wire idle_all;
    wire clk;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            active <= 1'b0;
            gate_open <= 1'b1;
        end else begin
            active <= bc_active;
            gate_open <= bc_active | active | ~idle_all;
        end
    end

    clk_gate u_inst_gate (
        .clk         (clk_core),
        .enable      (gate_open | ~rst_n | mbist_en),
        .test_enable (test_mode),
        .gated_clk   (clk)
    );

    // Register the broadcast
    reg                  step_valid;
    reg                  step_first;
    reg  [LANES-1:0]     step_lanes;
    reg  [1:0]           step_comb;
    reg  [3:0]           step_off;
    reg  [3:0]           step_shift;
    reg  [2*LANES-1:0]   step_gold;
    reg  [16*LANES-1:0]  step_cos;
    reg  [16*LANES-1:0]  step_sin;
    reg                  desc_valid;
    reg  [1:0]           desc_comb;
    reg  [3:0]           desc_off;
    reg  [7:0]           desc_nprb;
    reg                  rd_start;
    reg  [7:0]           rd_nprb;
    reg                  bist_valid;
    reg                  bist_op;
    reg  [7:0]           bist_addr;
    reg                  bist_data;
    reg                  bist_clear;
    reg                  bist_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            desc_valid <= 1'b0;
            rd_start <= 1'b0;
            bist_valid <= 1'b0;
            bist_clear <= 1'b0;
            bist_end <= 1'b0;
        end else begin
            step_valid <= bc_step_valid;
            desc_valid <= bc_desc_valid;
            rd_start <= bc_rd_valid;
            bist_valid <= bc_bist_valid;
            bist_clear <= bc_bist_clear;
            bist_end <= bc_bist_end;
        end
    end

    always @(posedge clk) begin
        step_first <= bc_step_first;
        step_lanes <= bc_step_lanes;
        step_comb <= bc_step_comb;
        step_off <= bc_step_off;
        step_shift <= bc_step_shift;
        step_gold <= bc_step_gold;
        step_cos <= bc_step_cos;
        step_sin <= bc_step_sin;
        desc_comb <= bc_desc_comb;
        desc_off <= bc_desc_off;
        desc_nprb <= bc_desc_nprb;
        rd_nprb <= bc_rd_nprb;
        bist_op <= bc_bist_op;
        bist_addr <= bc_bist_addr;
        bist_data <= bc_bist_data;
    end

    // Take tones in
    wire [32*LANES-1:0] group_data;
    wire                group_push;
    wire                sym_done;
    wire                err_short;
    wire                err_long;
    wire                ingress_idle;
    wire                banks_ready;

    ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk_core    (clk_core),
        .clk         (clk),
        .rst_west_n  (rst_west_n),
        .active      (active),
        .banks_ready (banks_ready),
        .tone_data   (tone_data),
        .tone_valid  (tone_valid),
        .tone_last   (tone_last),
        .tone_first  (tone_first),
        .tone_ready  (tone_ready),
        .desc_valid  (desc_valid),
        .desc_comb   (desc_comb),
        .desc_off    (desc_off),
        .desc_nprb   (desc_nprb),
        .step_valid  (step_valid),
        .group_data  (group_data),
        .group_push  (group_push),
        .sym_done    (sym_done),
        .err_short   (err_short),
        .err_long    (err_long),
        .idle        (ingress_idle)
    );

    // Delay the step control to the lane outputs
    reg       addr_valid1;
    reg       addr_valid2;
    reg       addr_valid3;
    reg       addr_first1;
    reg       addr_first2;
    reg       addr_first3;
    reg [1:0] addr_comb1;
    reg [1:0] addr_comb2;
    reg [1:0] addr_comb3;
    reg [3:0] addr_off1;
    reg [3:0] addr_off2;
    reg [3:0] addr_off3;

    always @(posedge clk) begin
        if (!rst_n) begin
            addr_valid1 <= 1'b0;
            addr_valid2 <= 1'b0;
            addr_valid3 <= 1'b0;
        end else begin
            addr_valid1 <= step_valid;
            addr_valid2 <= addr_valid1;
            addr_valid3 <= addr_valid2;
        end
    end

    always @(posedge clk) begin
        addr_first1 <= step_first;
        addr_first2 <= addr_first1;
        addr_first3 <= addr_first2;
        addr_comb1 <= step_comb;
        addr_comb2 <= addr_comb1;
        addr_comb3 <= addr_comb2;
        addr_off1 <= step_off;
        addr_off2 <= addr_off1;
        addr_off3 <= addr_off2;
    end

    wire [4*LANES-1:0] addr_bank;
    wire [7*LANES-1:0] addr_word;
    wire [LANES-1:0]   addr_half;

    step_addr #(
        .LANES (LANES)
    ) u_step_addr (
        .clk   (clk),
        .valid (addr_valid3),
        .first (addr_first3),
        .comb  (addr_comb3),
        .off   (addr_off3),
        .bank  (addr_bank),
        .word  (addr_word),
        .half  (addr_half)
    );

    // Rotate in the lanes
    wire [32*LANES-1:0] lane_tone;
    wire [4*LANES-1:0]  lane_bank;
    wire [7*LANES-1:0]  lane_word;
    wire [LANES-1:0]    lane_half;
    wire [LANES-1:0]    lane_busy;

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            lane u_lane (
                .clk_core   (clk_core),
                .clk        (clk),
                .rst_west_n (rst_west_n),
                .test_mode  (test_mode),
                .step_valid (step_valid & step_lanes[j]),
                .tone       (group_data[32*j +: 32]),
                .gold       (step_gold[2*j +: 2]),
                .cos        (step_cos[16*j +: 16]),
                .sin        (step_sin[16*j +: 16]),
                .shift      (step_shift),
                .bank       (addr_bank[4*j +: 4]),
                .word       (addr_word[7*j +: 7]),
                .half       (addr_half[j]),
                .out_tone   (lane_tone[32*j +: 32]),
                .out_bank   (lane_bank[4*j +: 4]),
                .out_word   (lane_word[7*j +: 7]),
                .out_half   (lane_half[j]),
                .busy       (lane_busy[j])
            );
        end
    endgenerate

    // Route lanes to banks
    wire [11:0]      acc_valid;
    wire [12*7-1:0]  acc_word;
    wire [11:0]      acc_half;
    wire [12*32-1:0] acc_data;
    wire             xbar_busy;

    wr_xbar #(
        .LANES (LANES)
    ) u_wr_xbar (
        .clk_core   (clk_core),
        .clk        (clk),
        .rst_west_n (rst_west_n),
        .lane_tone  (lane_tone),
        .lane_bank  (lane_bank),
        .lane_word  (lane_word),
        .lane_half  (lane_half),
        .acc_valid  (acc_valid),
        .acc_word   (acc_word),
        .acc_half   (acc_half),
        .acc_data   (acc_data),
        .busy       (xbar_busy)
    );

    // Accumulate in the banks
    wire        rd_valid;
    wire [6:0]  rd_word;
    wire [3:0]  rd_phase;
    wire [1:0]  rd_beat;
    wire        rd_short;
    wire        clr_valid;
    wire [6:0]  clr_word;
    wire [3:0]  clr_phase;
    wire [1:0]  clr_beat;
    wire        clr_short;
    wire        bank_ren;
    wire        bank_wen;
    wire [6:0]  bank_addr;
    wire        bank_data;

    wire [12*64-1:0] ram_data;
    wire [12*32-1:0] read_data;
    wire [11:0]      out_valid;
    wire [12*3-1:0]  out_slot;
    wire [11:0]      bank_busy;

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_bank
            bank #(
                .INDEX (b)
            ) u_bank (
                .clk_core   (clk_core),
                .clk        (clk),
                .rst_west_n (rst_west_n),
                .mbist_en   (mbist_en),
                .test_mode  (test_mode),
                .acc_valid  (acc_valid[b]),
                .acc_word   (acc_word[7*b +: 7]),
                .acc_half   (acc_half[b]),
                .acc_data   (acc_data[32*b +: 32]),
                .rd_valid   (rd_valid),
                .rd_word    (rd_word),
                .rd_phase   (rd_phase),
                .rd_beat    (rd_beat),
                .rd_short   (rd_short),
                .clr_valid  (clr_valid),
                .clr_word   (clr_word),
                .clr_phase  (clr_phase),
                .clr_beat   (clr_beat),
                .clr_short  (clr_short),
                .bist_ren   (bank_ren),
                .bist_wen   (bank_wen),
                .bist_addr  (bank_addr),
                .bist_data  (bank_data),
                .ram_data   (ram_data[64*b +: 64]),
                .read_data  (read_data[32*b +: 32]),
                .out_valid  (out_valid[b]),
                .out_slot   (out_slot[3*b +: 3]),
                .busy       (bank_busy[b])
            );
        end
    endgenerate

    // Gather the read bus
    wire [255:0] read_bus;

    rd_xbar u_rd_xbar (
        .read_data (read_data),
        .valid     (out_valid),
        .slot      (out_slot),
        .bus       (read_bus)
    );

    // Flag the accumulation pipeline busy
    reg  acc_busy;
    wire acc_busy_now = step_valid
                      | (|lane_busy)
                      | xbar_busy
                      | (|bank_busy);

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_busy <= 1'b0;
        end else begin
            acc_busy <= acc_busy_now;
        end
    end

    // Read the grid out
    wire rd_done;
    wire egress_idle;

    egress u_egress (
        .clk_core   (clk_core),
        .clk        (clk),
        .rst_west_n (rst_west_n),
        .test_mode  (test_mode),
        .start      (rd_start),
        .start_nprb (rd_nprb),
        .acc_busy   (acc_busy),
        .rd_valid   (rd_valid),
        .rd_word    (rd_word),
        .rd_phase   (rd_phase),
        .rd_beat    (rd_beat),
        .rd_short   (rd_short),
        .clr_valid  (clr_valid),
        .clr_word   (clr_word),
        .clr_phase  (clr_phase),
        .clr_beat   (clr_beat),
        .clr_short  (clr_short),
        .bus        (read_bus),
        .est_data   (est_data),
        .est_valid  (est_valid),
        .est_last   (est_last),
        .est_ready  (est_ready),
        .done       (rd_done),
        .idle       (egress_idle)
    );

    // Test and sweep the banks
    wire [11:0] bist_fail;
    wire        mbist_busy;

    mbist_cmp u_mbist_cmp (
        .clk_core    (clk_core),
        .clk         (clk),
        .rst_west_n  (rst_west_n),
        .bist_valid  (bist_valid),
        .bist_op     (bist_op),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_end    (bist_end),
        .ram_data    (ram_data),
        .bank_ren    (bank_ren),
        .bank_wen    (bank_wen),
        .bank_addr   (bank_addr),
        .bank_data   (bank_data),
        .fail        (bist_fail),
        .banks_ready (banks_ready),
        .busy        (mbist_busy)
    );

    // Detect idle: nothing held and no event pending
    assign idle_all = ingress_idle
                    & egress_idle
                    & ~acc_busy_now
                    & ~acc_busy
                    & ~addr_valid1
                    & ~addr_valid2
                    & ~addr_valid3
                    & ~mbist_busy
                    & ~desc_valid
                    & ~rd_start
                    & ~bist_valid
                    & ~bist_clear
                    & ~bist_end
                    & ~st_sym_done
                    & ~st_rd_done;

    // Register the status, credits outside the instance gate
    always @(posedge clk_core) begin
        if (!rst_n) begin
            st_credit <= 1'b0;
        end else begin
            st_credit <= group_push;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            st_sym_done <= 1'b0;
            st_err_short <= 1'b0;
            st_err_long <= 1'b0;
            st_rd_done <= 1'b0;
            st_ready <= 1'b0;
            st_idle <= 1'b0;
            st_bist_fail <= 12'd0;
        end else begin
            st_sym_done <= sym_done;
            st_err_short <= err_short;
            st_err_long <= err_long;
            st_rd_done <= rd_done;
            st_ready <= banks_ready;
            st_idle <= idle_all;
            st_bist_fail <= bist_fail;
        end
    end

endmodule
