// Phasor generator

module phase_gen #(
  parameter LANES = 6
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  res_start,
  input  wire [1:0]            comb,
  input  wire [23:0]           theta0,
  input  wire [23:0]           alpha,
  input  wire [23:0]           beta,
  input  wire                  sym_start,
  input  wire [3:0]            offset,
  input  wire                  new_rep,
  input  wire                  sym_load,
  input  wire                  step,
  output wire                  busy,
  output wire                  full,
  output wire [16*LANES-1:0]   cos_out,
  output wire [16*LANES-1:0]   sin_out
);

  localparam [3:0] LAST_COUNT = 4 + LANES - 1;

  reg [23:0] comb_alpha;
  reg [23:0] step_increment;
  reg        resource_pending;
  reg [23:0] rep_beta;
  reg [3:0]  offset_bits;
  reg [23:0] offset_product;
  reg        job_busy;
  reg [3:0]  job_count;
  reg        shadow_full;
  reg [23:0] lane_init [0:LANES-1];
  reg [23:0] lane_phase [0:LANES-1];
  reg        step_a;

  // Form K*alpha for the resource, then LANES*K*alpha a cycle later
  always @(posedge clk) begin
    if (res_start) begin
      case (comb)
        2'd0: comb_alpha <= {alpha[22:0], 1'b0};
        2'd1: comb_alpha <= {alpha[21:0], 2'b0};
        2'd2: comb_alpha <= {alpha[21:0], 2'b0} + {alpha[22:0], 1'b0};
        default: comb_alpha <= {alpha[20:0], 3'b0} + {alpha[21:0], 2'b0};
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      resource_pending <= 1'b0;
    end else begin
      resource_pending <= res_start;
    end
  end

  always @(posedge clk) begin
    if (resource_pending) begin
      step_increment <= comb_alpha * LANES;
    end
  end

  // Accumulate r*beta, one beta for every new repetition
  always @(posedge clk) begin
    if (res_start) begin
      rep_beta <= 24'd0;
    end else if (sym_start & new_rep) begin
      rep_beta <= rep_beta + beta;
    end
  end

  // Symbol set-up: offset*alpha in four cycles, the base phase, then one lane a cycle
  wire job_multiply = job_count < 4'd4;
  wire job_base = job_count == 4'd4;
  wire job_last = job_count == LAST_COUNT;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job_count <= 4'd0;
    end else if (sym_start) begin
      job_busy <= 1'b1;
      job_count <= 4'd0;
    end else if (job_busy) begin
      job_busy <= ~job_last;
      job_count <= job_count + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (sym_start) begin
      offset_bits <= offset;
      offset_product <= 24'd0;
    end else if (job_busy & job_multiply) begin
      offset_bits <= {offset_bits[2:0], 1'b0};
      offset_product <= {offset_product[22:0], 1'b0} + (offset_bits[3] ? alpha : 24'd0);
    end
  end

  always @(posedge clk) begin
    if (job_busy & job_base) begin
      lane_init[0] <= theta0 + rep_beta + offset_product;
    end
  end

  genvar j;
  generate
    for (j = 1; j < LANES; j = j + 1) begin : g_init
      always @(posedge clk) begin
        if (job_busy & (job_count == 4 + j)) begin
          lane_init[j] <= lane_init[j-1] + comb_alpha;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
    end else if (job_busy & job_last) begin
      shadow_full <= 1'b1;
    end else if (sym_load) begin
      shadow_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      step_a <= 1'b0;
    end else begin
      step_a <= step;
    end
  end

  // Per lane: accumulator, table lookup, quadrant
  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_lane
      wire [7:0]  index = lane_phase[j][21:14];
      wire [14:0] sine_low;
      wire [14:0] sine_high;
      reg  [1:0]  quadrant;
      reg  [14:0] table_low;
      reg  [14:0] table_high;
      reg  [15:0] cosine;
      reg  [15:0] sine;

      always @(posedge clk) begin
        if (sym_load) begin
          lane_phase[j] <= lane_init[j];
        end else if (step) begin
          lane_phase[j] <= lane_phase[j] + step_increment;
        end
      end

      sine_table u_table_low (
        .index (index),
        .value (sine_low)
      );

      sine_table u_table_high (
        .index (~index),
        .value (sine_high)
      );

      always @(posedge clk) begin
        if (step) begin
          quadrant <= lane_phase[j][23:22];
          table_low <= sine_low;
          table_high <= sine_high;
        end
      end

      wire [15:0] pos_low = {1'b0, table_low};
      wire [15:0] pos_high = {1'b0, table_high};
      wire [15:0] neg_low = 16'd0 - pos_low;
      wire [15:0] neg_high = 16'd0 - pos_high;

      always @(posedge clk) begin
        if (step_a) begin
          case (quadrant)
            2'd0: begin
              cosine <= pos_high;
              sine <= pos_low;
            end
            2'd1: begin
              cosine <= neg_low;
              sine <= pos_high;
            end
            2'd2: begin
              cosine <= neg_high;
              sine <= neg_low;
            end
            default: begin
              cosine <= pos_low;
              sine <= neg_high;
            end
          endcase
        end
      end

      assign cos_out[16*j +: 16] = cosine;
      assign sin_out[16*j +: 16] = sine;
    end
  endgenerate

  assign busy = job_busy | resource_pending;
  assign full = shadow_full;

endmodule
