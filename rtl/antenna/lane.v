// Descramble and rotation lane

module lane (
    input  wire        clk_core,
    input  wire        clk,
    input  wire        rst_west_n,
    input  wire        test_mode,

    input  wire        step_valid,
    input  wire [31:0] tone,
    input  wire [1:0]  gold,
    input  wire [15:0] cos,
    input  wire [15:0] sin,
    input  wire [3:0]  shift,

    input  wire [3:0]  bank,
    input  wire [6:0]  word,
    input  wire        half,

    output reg  [31:0] out_tone,
    output reg  [3:0]  out_bank,
    output reg  [6:0]  out_word,
    output reg         out_half,
    output wire        busy
);

    // Stage the reset
    reg rst_n;

    always @(posedge clk_core) begin
        rst_n <= rst_west_n;
    end

    // Gate the lane clock
    reg  v1;
    reg  v2;
    reg  v3;
    reg  v4;
    wire lane_clk;

    assign busy = v1 | v2 | v3 | v4;

    clk_gate u_gate (
        .clk         (clk),
        .enable      (step_valid | busy | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            v1 <= 1'b0;
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
        end else begin
            v1 <= step_valid;
            v2 <= v1;
            v3 <= v2;
            v4 <= v3;
        end
    end

    // Descramble by sign and swap
    wire [15:0] in_i = tone[15:0];
    wire [15:0] in_q = tone[31:16];
    wire [15:0] neg_i = (in_i == 16'h8000) ? 16'h7fff : (~in_i + 16'd1);
    wire [15:0] neg_q = (in_q == 16'h8000) ? 16'h7fff : (~in_q + 16'd1);
    wire        c0 = gold[0];
    wire        c1 = gold[1];
    wire [15:0] desc_i = c1 ? (c0 ? neg_i : neg_q) : (c0 ? in_q : in_i);
    wire [15:0] desc_q = c1 ? (c0 ? neg_q : in_i) : (c0 ? neg_i : in_q);

    // Rotate with three products, k1 = C*(dI+dQ), k2 = dI*(S-C) and k3 = dQ*(C+S),
    // so that xI = k1 - k3 and xQ = k1 + k2. The sum dI+dQ is formed from the tone
    // itself, with neg(x) as ~x plus 1, or ~x alone for x = -32768.
    wire [16:0] term_i = c0 ? {~in_i[15], ~in_i} : {in_i[15], in_i};
    wire [16:0] term_q = c1 ? {~in_q[15], ~in_q} : {in_q[15], in_q};
    wire        carry_i = c0 & (in_i != 16'h8000);
    wire        carry_q = c1 & (in_q != 16'h8000);
    wire [16:0] sum_iq = term_i + term_q + {16'd0, carry_i} + {16'd0, carry_q};
    wire [16:0] cos_wide = {cos[15], cos};
    wire [16:0] sin_minus_cos = {sin[15], sin} - cos_wide;
    wire [16:0] cos_plus_sin = cos_wide + {sin[15], sin};

    // Recode the multipliers in radix 4
    function [26:0] booth_digits;
        input [16:0] value;
        integer      k;
        reg   [17:0] bits;
        reg          low;
        reg          mid;
        reg          high;
        begin
            bits = {value[16], value};
            for (k = 0; k < 9; k = k + 1) begin
                low = (k == 0) ? 1'b0 : bits[2*k-1];
                mid = bits[2*k];
                high = bits[2*k+1];
                booth_digits[3*k] = mid ^ low;
                booth_digits[3*k+1] = (high & ~mid & ~low) | (~high & mid & low);
                booth_digits[3*k+2] = high & ~(mid & low);
            end
        end
    endfunction

    reg [16:0] m_sum;
    reg [16:0] m_i;
    reg [16:0] m_q;
    reg [26:0] dig_cos;
    reg [26:0] dig_smc;
    reg [26:0] dig_cps;
    reg [3:0]  shift1;

    always @(posedge lane_clk) begin
        m_sum <= sum_iq;
        m_i <= {desc_i[15], desc_i};
        m_q <= {desc_q[15], desc_q};
        dig_cos <= booth_digits(cos_wide);
        dig_smc <= booth_digits(sin_minus_cos);
        dig_cps <= booth_digits(cos_plus_sin);
        shift1 <= shift;
    end

    // Multiply, first stage
    function [17:0] booth_row;
        input [16:0] factor;
        input [2:0]  digit;
        reg   [17:0] pick;
        begin
            if (digit[0]) begin
                pick = {factor[16], factor};
            end else if (digit[1]) begin
                pick = {factor, 1'b0};
            end else begin
                pick = 18'd0;
            end
            booth_row = pick ^ {18{digit[2]}};
        end
    endfunction

    // Sum three digits' rows; the three parts of a product weigh 1, 2^6 and 2^12
    function [22:0] part_product;
        input [16:0] factor;
        input [8:0]  digits;
        integer      k;
        reg   [17:0] row;
        reg   [22:0] rows;
        reg   [22:0] signs;
        begin
            rows = 23'd0;
            signs = 23'd0;
            for (k = 0; k < 3; k = k + 1) begin
                row = booth_row(factor, digits[3*k +: 3]);
                rows = rows + ({{5{row[17]}}, row} << (2 * k));
                signs[2*k] = digits[3*k+2];
            end
            part_product = rows + signs;
        end
    endfunction

    // Add the rounding constant 2^(14+sh) to the top part of k1
    wire [22:0] round = 23'd1 << ({1'b0, shift1} + 5'd2);

    reg [22:0] k1_p0;
    reg [22:0] k1_p1;
    reg [22:0] k1_p2;
    reg [22:0] k2_p0;
    reg [22:0] k2_p1;
    reg [22:0] k2_p2;
    reg [22:0] k3_p0;
    reg [22:0] k3_p1;
    reg [22:0] k3_p2;
    reg [3:0]  shift2;

    always @(posedge lane_clk) begin
        k1_p0 <= part_product(m_sum, dig_cos[8:0]);
        k1_p1 <= part_product(m_sum, dig_cos[17:9]);
        k1_p2 <= part_product(m_sum, dig_cos[26:18]) + round;
        k2_p0 <= part_product(m_i, dig_smc[8:0]);
        k2_p1 <= part_product(m_i, dig_smc[17:9]);
        k2_p2 <= part_product(m_i, dig_smc[26:18]);
        k3_p0 <= part_product(m_q, dig_cps[8:0]);
        k3_p1 <= part_product(m_q, dig_cps[17:9]);
        k3_p2 <= part_product(m_q, dig_cps[26:18]);
        shift2 <= shift1;
    end

    // Multiply, second stage
    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:0] k1_w = {{12{k1_p0[22]}}, k1_p0} + {{6{k1_p1[22]}}, k1_p1, 6'd0} + {k1_p2, 12'd0};
    wire [34:0] k2_w = {{12{k2_p0[22]}}, k2_p0} + {{6{k2_p1[22]}}, k2_p1, 6'd0} + {k2_p2, 12'd0};
    wire [34:0] k3_w = {{12{k3_p0[22]}}, k3_p0} + {{6{k3_p1[22]}}, k3_p1, 6'd0} + {k3_p2, 12'd0};
    wire [34:0] sum_i = k1_w - k3_w;
    wire [34:0] sum_q = k1_w + k2_w;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [17:0] x_i;
    reg [17:0] x_q;
    reg [3:0]  shift3;

    // Keep the bits above the fixed shift of 15
    always @(posedge lane_clk) begin
        x_i <= sum_i[32:15];
        x_q <= sum_q[32:15];
        shift3 <= shift2;
    end

    // Shift and saturate
    wire signed [17:0] top_i = x_i;
    wire signed [17:0] top_q = x_q;
    wire signed [17:0] scaled_i = top_i >>> shift3;
    wire signed [17:0] scaled_q = top_q >>> shift3;
    wire        fits_i = (scaled_i[17:15] == 3'b000) | (scaled_i[17:15] == 3'b111);
    wire        fits_q = (scaled_q[17:15] == 3'b000) | (scaled_q[17:15] == 3'b111);
    wire [15:0] y_i = fits_i ? scaled_i[15:0] : (scaled_i[17] ? 16'h8000 : 16'h7fff);
    wire [15:0] y_q = fits_q ? scaled_q[15:0] : (scaled_q[17] ? 16'h8000 : 16'h7fff);

    // Register the output
    always @(posedge lane_clk) begin
        out_tone <= {y_q, y_i};
        out_bank <= v3 ? bank : 4'hf;
        out_word <= word;
        out_half <= half;
    end

endmodule
