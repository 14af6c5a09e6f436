// Bank addresses of a step

module step_addr #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 valid,
    input  wire                 first,
    input  wire [1:0]           comb,
    input  wire [3:0]           off,
    output wire [4*LANES-1:0]   bank,
    output wire [7*LANES-1:0]   word,
    output wire [LANES-1:0]     half
);

    // Split the step advance of K*LANES subcarriers into PRBs and a remainder
    localparam integer ADV2 = 2 * LANES;
    localparam integer ADV4 = 4 * LANES;
    localparam integer ADV6 = 6 * LANES;
    localparam integer ADV12 = 12 * LANES;
    localparam integer PRB2 = ADV2 / 12;
    localparam integer PRB4 = ADV4 / 12;
    localparam integer PRB6 = ADV6 / 12;
    localparam integer PRB12 = ADV12 / 12;
    localparam integer REM2 = ADV2 % 12;
    localparam integer REM4 = ADV4 % 12;
    localparam integer REM6 = ADV6 % 12;
    localparam integer REM12 = ADV12 % 12;
    localparam integer ROT2 = (PRB2 + REM2) % 12;
    localparam integer ROT4 = (PRB4 + REM4) % 12;
    localparam integer ROT6 = (PRB6 + REM6) % 12;
    localparam integer ROT12 = (PRB12 + REM12) % 12;

    reg [7:0] adv_prb;
    reg [4:0] adv_rem;
    reg [4:0] adv_rot;

    always @* begin
        case (comb)
            2'd0: begin
                adv_prb = PRB2[7:0];
                adv_rem = REM2[4:0];
                adv_rot = ROT2[4:0];
            end
            2'd1: begin
                adv_prb = PRB4[7:0];
                adv_rem = REM4[4:0];
                adv_rot = ROT4[4:0];
            end
            2'd2: begin
                adv_prb = PRB6[7:0];
                adv_rem = REM6[4:0];
                adv_rot = ROT6[4:0];
            end
            default: begin
                adv_prb = PRB12[7:0];
                adv_rem = REM12[4:0];
                adv_rot = ROT12[4:0];
            end
        endcase
    end

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            localparam [6:0] BASE2 = 2 * j;
            localparam [6:0] BASE4 = 4 * j;
            localparam [6:0] BASE6 = 6 * j;
            localparam [6:0] BASE12 = 12 * j;

            reg [7:0] prb;
            reg [3:0] rem;
            reg [3:0] rot;
            reg [6:0] base;

            // Find the lane's first subcarrier, s = K*j + off
            always @* begin
                case (comb)
                    2'd0: base = BASE2;
                    2'd1: base = BASE4;
                    2'd2: base = BASE6;
                    default: base = BASE12;
                endcase
            end

            wire [6:0] start = base + {3'd0, off};
            wire [2:0] start_prb = {2'd0, start >= 7'd12}
                                 + {2'd0, start >= 7'd24}
                                 + {2'd0, start >= 7'd36}
                                 + {2'd0, start >= 7'd48}
                                 + {2'd0, start >= 7'd60}
                                 + {2'd0, start >= 7'd72};
            wire [3:0] start_rem = start[3:0] - {start_prb[1:0], 2'd0} - {start_prb[0], 3'd0};
            wire [4:0] start_sum = {1'b0, start_rem} + {2'd0, start_prb};
            wire [3:0] start_rot = (start_sum >= 5'd12) ? start_sum[3:0] - 4'd12 : start_sum[3:0];

            // Address this step
            wire [7:0] cur_prb = first ? {5'd0, start_prb} : prb;
            wire [3:0] cur_rem = first ? start_rem : rem;
            wire [3:0] cur_rot = first ? start_rot : rot;

            assign bank[4*j +: 4] = cur_rot;
            assign word[7*j +: 7] = cur_prb[7:1];
            assign half[j] = cur_prb[0];

            // Prepare the next step
            wire [4:0] rem_sum = {1'b0, cur_rem} + adv_rem;
            wire       carry = (rem_sum >= 5'd12);
            wire [3:0] rem_next = carry ? rem_sum[3:0] - 4'd12 : rem_sum[3:0];
            wire [4:0] rot_sum = {1'b0, cur_rot} + adv_rot + {4'd0, carry};
            wire [3:0] rot_next = (rot_sum >= 5'd12) ? rot_sum[3:0] - 4'd12 : rot_sum[3:0];

            always @(posedge clk) begin
                if (valid) begin
                    prb <= cur_prb + adv_prb + {7'd0, carry};
                    rem <= rem_next;
                    rot <= rot_next;
                end
            end
        end
    endgenerate

endmodule
