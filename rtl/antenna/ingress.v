// Antenna ingress

module ingress #(
    parameter LANES = 6
) (
    input  wire                  clk_core,
    input  wire                  clk,
    input  wire                  rst_west_n,
    input  wire                  active,
    input  wire                  banks_ready,

    input  wire [255:0]          tone_data,
    input  wire                  tone_valid,
    input  wire                  tone_last,
    input  wire                  tone_first,
    output reg                   tone_ready,

    input  wire                  desc_valid,
    input  wire [1:0]            desc_comb,
    input  wire [3:0]            desc_off,
    input  wire [7:0]            desc_nprb,

    input  wire                  step_valid,
    output wire [32*LANES-1:0]   group_data,

    output wire                  group_push,
    output wire                  sym_done,
    output wire                  err_short,
    output wire                  err_long,
    output wire                  idle
);

    localparam SLOTS = LANES + 3;

    // A beat brings up to four comb tones. From four lanes up, the tones held
    // back after a group (at most LANES-1) and one beat's tones never make
    // two groups. Below four lanes they can, so the packer holds up to LANES
    // tones, a group left whole in the hold goes out in the next cycle, and a
    // beat waits while its tones would not fit.
    localparam SMALL = (LANES < 4);
    localparam HOLD = SMALL ? LANES : LANES - 1;
    localparam [3:0] LANES4 = LANES;

    localparam [1:0] MODE_RUN = 2'd0;
    localparam [1:0] MODE_PAD = 2'd1;
    localparam [1:0] MODE_DROP = 2'd2;
    localparam [1:0] MODE_GAP = 2'd3;

    // Stage the reset
    reg rst_n;

    always @(posedge clk_core) begin
        rst_n <= rst_west_n;
    end

    // Register the input, dropping beats until tone_first after a reset
    reg          synced;
    reg          in_valid;
    reg          in_last;
    reg [255:0]  in_data;

    wire take = tone_valid & tone_ready;
    wire keep = take & (synced | tone_first);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            synced <= 1'b0;
        end else begin
            in_valid <= keep;
            if (take & tone_first) begin
                synced <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        in_data <= tone_data;
        in_last <= tone_last;
    end

    // Queue beats
    wire         beat_pop;
    wire [256:0] beat_head;
    wire [2:0]   beat_count;

    antenna_fifo #(
        .WIDTH (257),
        .DEPTH (4)
    ) u_beat_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (in_valid),
        .push_data ({in_last, in_data}),
        .pop       (beat_pop),
        .head      (beat_head),
        .count     (beat_count)
    );

    // Queue descriptors
    wire [8:0]  desc_half = ({1'b0, desc_nprb} + 9'd1) >> 1;
    wire [8:0]  desc_beats = {1'b0, desc_nprb} + desc_half;
    wire [15:0] desc_head;
    wire [1:0]  desc_count;

    antenna_fifo #(
        .WIDTH (16),
        .DEPTH (2)
    ) u_desc_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (desc_valid),
        .push_data ({desc_nprb[0], desc_beats, desc_off, desc_comb}),
        .pop       (sym_done),
        .head      (desc_head),
        .count     (desc_count)
    );

    wire       have_desc = (desc_count != 2'd0);
    wire [1:0] cur_comb = desc_head[1:0];
    wire [3:0] cur_off = desc_head[5:2];
    wire [8:0] cur_beats = desc_head[14:6];
    wire       cur_odd = desc_head[15];

    // Count the descriptors whose last beat has not been taken yet. A
    // descriptor leaves its queue only when its symbol is framed, some cycles
    // after that beat, so the queue alone would let ready stay up for beats
    // that no descriptor covers.
    reg  [1:0] open_desc;
    wire       open_last = keep & tone_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_desc <= 2'd0;
        end else if (desc_valid & ~open_last) begin
            open_desc <= open_desc + 2'd1;
        end else if (~desc_valid & open_last) begin
            open_desc <= open_desc - 2'd1;
        end
    end

    // Find the count's next value at zero. tone_last enters last, because the
    // symbol buffer's port budget leaves it little time.
    wire open_none = ~desc_valid & ((open_desc == 2'd0) | ((open_desc == 2'd1) & open_last));

    // Offer ready with room for two more beats, while a descriptor covers
    // the next beat
    wire [2:0] beat_load = beat_count + {2'b00, in_valid} + {2'b00, tone_ready};

    always @(posedge clk_core) begin
        if (!rst_n) begin
            tone_ready <= 1'b0;
        end else begin
            tone_ready <= active & banks_ready & ~open_none & (beat_load <= 3'd3);
        end
    end

    // Frame the symbol
    reg [1:0] mode;
    reg       fresh;
    reg [3:0] pos;
    reg [8:0] left;

    wire       beat_present = (beat_count != 3'd0);
    wire       head_last = beat_head[256];
    wire [3:0] beat_pos = fresh ? cur_off : pos;
    wire [8:0] beat_left = fresh ? cur_beats : left;
    wire       beat_final = (beat_left == 9'd1);
    wire       empty_symbol = fresh & (cur_beats == 9'd0);
    wire       half_beat = beat_final & cur_odd;

    // Check room for every group staged
    reg        e_valid;
    reg        e_end;
    reg        flush_pend;
    wire [3:0] group_count;

    wire [3:0] fill_next;
    wire       pack_room;
    wire [4:0] groups_staged;
    wire [4:0] groups_new;
    wire [4:0] groups_total = {1'b0, group_count} + groups_staged + groups_new;
    wire       room = (groups_total <= 5'd8) & pack_room;

    // Decide the next beat
    wire run_go = (mode == MODE_RUN) & have_desc & ~empty_symbol & beat_present & room;
    wire pad_go = (mode == MODE_PAD) & room;
    wire drop_go = (mode == MODE_DROP) & beat_present;
    wire emit_beat = run_go | pad_go;
    wire done_normal = run_go & beat_final & head_last;
    wire done_short = pad_go & beat_final;
    wire done_long = drop_go & head_last;

    assign beat_pop = run_go | drop_go;
    assign sym_done = done_normal | done_short | done_long;
    assign err_short = done_short;
    assign err_long = done_long;

    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_RUN;
            fresh <= 1'b1;
        end else begin
            case (mode)
                MODE_RUN: begin
                    if (have_desc & empty_symbol) begin
                        mode <= MODE_DROP;
                        fresh <= 1'b0;
                    end else if (run_go) begin
                        fresh <= beat_final & head_last;
                        if (beat_final) begin
                            mode <= head_last ? MODE_GAP : MODE_DROP;
                        end else if (head_last) begin
                            mode <= MODE_PAD;
                        end
                    end
                end
                MODE_PAD: begin
                    if (pad_go & beat_final) begin
                        mode <= MODE_GAP;
                        fresh <= 1'b1;
                    end
                end
                MODE_DROP: begin
                    if (done_long) begin
                        mode <= MODE_RUN;
                        fresh <= 1'b1;
                    end
                end
                default: begin
                    mode <= MODE_RUN;
                end
            endcase
        end
    end

    // Advance the comb position
    wire [3:0] pos_plus4 = beat_pos + 4'd4;
    reg  [3:0] next_pos;

    always @* begin
        case (cur_comb)
            2'd2: next_pos = (pos_plus4 >= 4'd6) ? pos_plus4 - 4'd6 : pos_plus4;
            2'd3: next_pos = (pos_plus4 >= 4'd12) ? pos_plus4 - 4'd12 : pos_plus4;
            default: next_pos = beat_pos;
        endcase
    end

    always @(posedge clk) begin
        if (emit_beat) begin
            pos <= next_pos;
            left <= beat_left - 9'd1;
        end
    end

    // Extract the comb tones
    wire [31:0] tone [0:7];

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tone
            assign tone[t] = beat_head[32*t +: 32];
        end
    endgenerate

    wire [2:0] at = beat_pos[2:0];
    reg  [31:0] pick1;
    reg  [2:0]  tone_count;

    always @* begin
        case (cur_comb)
            2'd0: pick1 = at[0] ? tone[3] : tone[2];
            2'd1: pick1 = tone[{1'b1, at[1:0]}];
            default: pick1 = at[0] ? tone[7] : tone[6];
        endcase
    end

    always @* begin
        case (cur_comb)
            2'd0: tone_count = half_beat ? 3'd2 : 3'd4;
            2'd1: tone_count = half_beat ? 3'd1 : 3'd2;
            2'd2: begin
                if (half_beat) begin
                    tone_count = (beat_pos < 4'd4) ? 3'd1 : 3'd0;
                end else begin
                    tone_count = (beat_pos < 4'd2) ? 3'd2 : 3'd1;
                end
            end
            default: begin
                if (half_beat) begin
                    tone_count = (beat_pos < 4'd4) ? 3'd1 : 3'd0;
                end else begin
                    tone_count = (beat_pos < 4'd8) ? 3'd1 : 3'd0;
                end
            end
        endcase
    end

    wire [127:0] picked = {at[0] ? tone[7] : tone[6], at[0] ? tone[5] : tone[4], pick1, tone[at]};

    // Register the comb tones, zero for padding
    reg [2:0]   e_count;
    reg [127:0] e_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            e_valid <= 1'b0;
        end else begin
            e_valid <= emit_beat;
        end
    end

    always @(posedge clk) begin
        e_end <= beat_final;
        e_count <= tone_count;
        e_data <= (mode == MODE_PAD) ? 128'd0 : picked;
    end

    // Pack tones into groups
    reg  [3:0]              fill;
    reg  [32*HOLD-1:0]      hold;

    wire [2:0] n_in = e_valid ? e_count : 3'd0;
    wire [3:0] total = fill + {1'b0, n_in};
    wire [32*SLOTS-1:0] slot;

    genvar k;
    genvar j;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
            wire [31:0] held;
            wire [3:0]  take_in;

            if (k < HOLD) begin : g_held
                localparam [3:0] K4 = k;
                assign held = (fill > K4) ? hold[32*k +: 32] : 32'd0;
            end else begin : g_no_held
                assign held = 32'd0;
            end

            for (j = 0; j < 4; j = j + 1) begin : g_in
                if ((k >= j) && (k - j <= HOLD)) begin : g_pick
                    localparam [3:0] AT_FILL = k - j;
                    localparam [2:0] J3 = j;
                    assign take_in[j] = (fill == AT_FILL) & (n_in > J3);
                end else begin : g_no_pick
                    assign take_in[j] = 1'b0;
                end
            end

            assign slot[32*k +: 32] = held
                                    | ({32{take_in[0]}} & e_data[31:0])
                                    | ({32{take_in[1]}} & e_data[63:32])
                                    | ({32{take_in[2]}} & e_data[95:64])
                                    | ({32{take_in[3]}} & e_data[127:96]);
        end
    endgenerate

    wire full = (total >= LANES4);
    wire closing = (e_valid & e_end) | flush_pend;
    wire emit = full | (closing & (total != 4'd0));

    assign fill_next = full ? total - LANES4 : (closing ? 4'd0 : total);

    always @(posedge clk) begin
        if (!rst_n) begin
            fill <= 4'd0;
            flush_pend <= 1'b0;
        end else begin
            fill <= fill_next;
            flush_pend <= e_valid & e_end & full & (total != LANES4);
        end
    end

    // Bound the groups that the staged tones and the next beat can make
    generate
        if (SMALL) begin : g_small
            localparam [4:0] LIMIT = 2 * LANES;
            assign pack_room = ({1'b0, fill_next} + {2'b00, tone_count}) <= LIMIT;
            assign groups_staged = {4'd0, fill != 4'd0} + {3'd0, e_valid, 1'b0} + {4'd0, flush_pend};
            assign groups_new = 5'd2;
        end else begin : g_large
            assign pack_room = 1'b1;
            assign groups_staged = {3'd0, e_valid & e_end, e_valid & ~e_end} + {4'd0, flush_pend};
            assign groups_new = beat_final ? 5'd2 : 5'd1;
        end
    endgenerate

    generate
        for (k = 0; k < HOLD; k = k + 1) begin : g_hold
            if (LANES + k < SLOTS) begin : g_carry
                always @(posedge clk) begin
                    hold[32*k +: 32] <= full ? slot[32*(LANES+k) +: 32] : slot[32*k +: 32];
                end
            end else begin : g_keep
                always @(posedge clk) begin
                    hold[32*k +: 32] <= slot[32*k +: 32];
                end
            end
        end
    endgenerate

    // Queue groups behind a registered head
    reg                  group_held;
    reg  [32*LANES-1:0]  head_group;
    wire [32*LANES-1:0]  stored_group;
    wire [2:0]           stored_count;

    wire head_free = ~group_held | step_valid;
    wire have_stored = (stored_count != 3'd0);
    wire load_stored = head_free & have_stored;
    wire load_direct = head_free & ~have_stored & emit;

    antenna_fifo #(
        .WIDTH (32*LANES),
        .DEPTH (7)
    ) u_group_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (emit & ~load_direct),
        .push_data (slot[32*LANES-1:0]),
        .pop       (load_stored),
        .head      (stored_group),
        .count     (stored_count)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            group_held <= 1'b0;
        end else begin
            group_held <= load_stored | load_direct | (group_held & ~step_valid);
        end
    end

    always @(posedge clk) begin
        if (load_stored) begin
            head_group <= stored_group;
        end else if (load_direct) begin
            head_group <= slot[32*LANES-1:0];
        end
    end

    assign group_data = head_group;
    assign group_count = {1'b0, stored_count} + {3'd0, group_held};

    assign group_push = emit;

    assign idle = ~in_valid
                & (beat_count == 3'd0)
                & ~have_desc
                & (mode == MODE_RUN)
                & fresh
                & ~e_valid
                & ~flush_pend
                & (fill == 4'd0)
                & (group_count == 4'd0);

endmodule
