// Broadcast copy for one partition

module bcast #(
  parameter LANES = 6
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_mode,

  input  wire                  active,
  input  wire                  desc_valid,
  input  wire [1:0]            desc_comb,
  input  wire [3:0]            desc_off,
  input  wire [7:0]            desc_nprb,
  input  wire                  step_valid,
  input  wire                  step_first,
  input  wire [LANES-1:0]      step_lanes,
  input  wire [1:0]            step_comb,
  input  wire [3:0]            step_off,
  input  wire [3:0]            step_shift,
  input  wire [2*LANES-1:0]    step_gold,
  input  wire [16*LANES-1:0]   step_cos,
  input  wire [16*LANES-1:0]   step_sin,
  input  wire                  rd_valid,
  input  wire [7:0]            rd_nprb,
  input  wire                  bist_valid,
  input  wire                  bist_op,
  input  wire [7:0]            bist_addr,
  input  wire                  bist_data,
  input  wire                  bist_clear,
  input  wire                  bist_end,

  output reg                   bc_active,
  output reg                   bc_desc_valid,
  output reg  [1:0]            bc_desc_comb,
  output reg  [3:0]            bc_desc_off,
  output reg  [7:0]            bc_desc_nprb,
  output reg                   bc_step_valid,
  output reg                   bc_step_first,
  output reg  [LANES-1:0]      bc_step_lanes,
  output reg  [1:0]            bc_step_comb,
  output reg  [3:0]            bc_step_off,
  output reg  [3:0]            bc_step_shift,
  output reg  [2*LANES-1:0]    bc_step_gold,
  output reg  [16*LANES-1:0]   bc_step_cos,
  output reg  [16*LANES-1:0]   bc_step_sin,
  output reg                   bc_rd_valid,
  output reg  [7:0]            bc_rd_nprb,
  output reg                   bc_bist_valid,
  output reg                   bc_bist_op,
  output reg  [7:0]            bc_bist_addr,
  output reg                   bc_bist_data,
  output reg                   bc_bist_clear,
  output reg                   bc_bist_end
);

  // Pulses and the enable stay outside the antenna gate so they read 0 while it is off
  always @(posedge clk) begin
    if (!rst_n) begin
      bc_active <= 1'b0;
      bc_desc_valid <= 1'b0;
      bc_step_valid <= 1'b0;
      bc_rd_valid <= 1'b0;
      bc_bist_valid <= 1'b0;
      bc_bist_clear <= 1'b0;
      bc_bist_end <= 1'b0;
    end else begin
      bc_active <= active;
      bc_desc_valid <= desc_valid & active;
      bc_step_valid <= step_valid & active;
      bc_rd_valid <= rd_valid & active;
      bc_bist_valid <= bist_valid;
      bc_bist_clear <= bist_clear;
      bc_bist_end <= bist_end;
    end
  end

  // Clock the fields only when a pulse for this antenna carries them
  wire desc_take = desc_valid & active;
  wire step_take = step_valid & active;
  wire rd_take = rd_valid & active;
  wire bist_take = bist_valid;
  wire clk_desc;
  wire clk_step;
  wire clk_bist;

  clk_gate u_gate_desc (
    .clk         (clk),
    .enable      (desc_take | rd_take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (clk_desc)
  );

  clk_gate u_gate_step (
    .clk         (clk),
    .enable      (step_take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (clk_step)
  );

  clk_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  always @(posedge clk_desc) begin
    if (desc_take) begin
      bc_desc_comb <= desc_comb;
      bc_desc_off <= desc_off;
      bc_desc_nprb <= desc_nprb;
    end
    if (rd_take) begin
      bc_rd_nprb <= rd_nprb;
    end
  end

  always @(posedge clk_step) begin
    bc_step_first <= step_first;
    bc_step_lanes <= step_lanes;
    bc_step_comb <= step_comb;
    bc_step_off <= step_off;
    bc_step_shift <= step_shift;
    bc_step_gold <= step_gold;
    bc_step_cos <= step_cos;
    bc_step_sin <= step_sin;
  end

  always @(posedge clk_bist) begin
    bc_bist_op <= bist_op;
    bc_bist_addr <= bist_addr;
    bc_bist_data <= bist_data;
  end

endmodule
