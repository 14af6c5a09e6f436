// Gold sequence generator

module gold_gen #(
  parameter LANES = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 res_start,
  input  wire [10:0]          m0,
  input  wire [30:0]          cinit,
  input  wire                 sym_start,
  input  wire                 sym_load,
  input  wire                 step,
  output wire                 busy,
  output wire                 full,
  output wire [2*LANES-1:0]   gold
);

  localparam BITS = 2 * LANES;
  localparam JUMPS = 12;
  localparam SLOTS = 16;

  // Advance one LFSR state by one position (bit i holds x(n+i))
  function [30:0] advance_one(input integer poly, input [30:0] state);
    reg feedback;
    begin
      if (poly == 0) begin
        feedback = state[3] ^ state[0];
      end else begin
        feedback = state[3] ^ state[2] ^ state[1] ^ state[0];
      end
      advance_one = {feedback, state[30:1]};
    end
  endfunction

  // Columns of the transition matrix raised to a power (column k at bits 31k+30:31k)
  function [31*31-1:0] jump_matrix(input integer poly, input integer distance);
    integer k;
    integer n;
    reg [30:0] column;
    begin
      jump_matrix = {31*31{1'b0}};
      for (k = 0; k < 31; k = k + 1) begin
        column = 31'd1 << k;
        for (n = 0; n < distance; n = n + 1) begin
          column = advance_one(poly, column);
        end
        jump_matrix[31*k +: 31] = column;
      end
    end
  endfunction

  // Jump distances: 1600 or 1602 first, then 2^(b+1) for m0 bit b
  function integer jump_distance(input integer index);
    begin
      if (index == 0) begin
        jump_distance = 1600;
      end else if (index == 1) begin
        jump_distance = 1602;
      end else begin
        jump_distance = 1 << index;
      end
    end
  endfunction

  // Advance both sequences by one step of BITS positions
  function [30:0] advance_step(input integer poly, input [30:0] state);
    integer n;
    begin
      advance_step = state;
      for (n = 0; n < BITS; n = n + 1) begin
        advance_step = advance_one(poly, advance_step);
      end
    end
  endfunction

  wire [31*31-1:0] x1_matrix [0:SLOTS-1];
  wire [31*31-1:0] x2_matrix [0:SLOTS-1];

  genvar g;
  generate
    for (g = 0; g < JUMPS; g = g + 1) begin : g_matrix
      localparam [31*31-1:0] X1_COLUMNS = jump_matrix(0, jump_distance(g));
      localparam [31*31-1:0] X2_COLUMNS = jump_matrix(1, jump_distance(g));
      assign x1_matrix[g] = X1_COLUMNS;
      assign x2_matrix[g] = X2_COLUMNS;
    end
    for (g = JUMPS; g < SLOTS; g = g + 1) begin : g_unused
      assign x1_matrix[g] = {31*31{1'b0}};
      assign x2_matrix[g] = {31*31{1'b0}};
    end
  endgenerate

  reg         job_busy;
  reg         job_poly;
  reg [3:0]   job_count;
  reg [30:0]  job_vector;
  reg         shadow_full;
  reg [30:0]  cinit_next;
  reg [30:0]  x1_start;
  reg [30:0]  x2_start;
  reg [30:0]  x1_state;
  reg [30:0]  x2_state;
  reg         step_a;
  reg [BITS-1:0] gold_a;
  reg [BITS-1:0] gold_b;

  // Select this cycle's jump matrix, prepared a cycle ahead
  reg  [3:0] job_index;
  reg        job_apply;
  wire [15:0] m0_bits = {5'd0, m0};
  wire [3:0] next_count = job_count + 4'd1;
  wire [31*31-1:0] job_matrix = job_poly ? x2_matrix[job_index] : x1_matrix[job_index];

  always @(posedge clk) begin
    if (res_start | sym_start) begin
      job_index <= {3'd0, m0[0]};
      job_apply <= 1'b1;
    end else if (job_busy) begin
      job_index <= next_count + 4'd1;
      job_apply <= m0_bits[next_count];
    end
  end

  // Multiply the vector by the matrix over GF(2)
  reg [30:0] job_product;
  integer k;
  always @(*) begin
    job_product = 31'd0;
    for (k = 0; k < 31; k = k + 1) begin
      if (job_vector[k]) begin
        job_product = job_product ^ job_matrix[31*k +: 31];
      end
    end
  end

  wire [30:0] job_result = job_apply ? job_product : job_vector;
  wire        job_last = (job_count == 4'd10);

  // Run the jump-ahead over eleven cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job_count <= 4'd0;
    end else if (res_start | sym_start) begin
      job_busy <= 1'b1;
      job_count <= 4'd0;
    end else if (job_busy) begin
      job_busy <= ~job_last;
      job_count <= job_count + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (res_start) begin
      job_poly <= 1'b0;
      job_vector <= 31'd1;
    end else if (sym_start) begin
      job_poly <= 1'b1;
      job_vector <= cinit_next;
    end else if (job_busy) begin
      job_vector <= job_result;
    end
  end

  // Count cinit up by one for every symbol of the resource
  always @(posedge clk) begin
    if (res_start) begin
      cinit_next <= cinit;
    end else if (sym_start) begin
      cinit_next <= cinit_next + 31'd1;
    end
  end

  // Keep the jumped states until the symbol starts
  always @(posedge clk) begin
    if (job_busy & job_last & ~job_poly) begin
      x1_start <= job_result;
    end
  end

  always @(posedge clk) begin
    if (job_busy & job_last & job_poly) begin
      x2_start <= job_result;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
    end else if (job_busy & job_last & job_poly) begin
      shadow_full <= 1'b1;
    end else if (sym_load) begin
      shadow_full <= 1'b0;
    end
  end

  // Step both sequences
  always @(posedge clk) begin
    if (sym_load) begin
      x1_state <= x1_start;
      x2_state <= x2_start;
    end else if (step) begin
      x1_state <= advance_step(0, x1_state);
      x2_state <= advance_step(1, x2_state);
    end
  end

  // Register the bits twice to line up with the phasors
  always @(posedge clk) begin
    if (!rst_n) begin
      step_a <= 1'b0;
    end else begin
      step_a <= step;
    end
  end

  always @(posedge clk) begin
    if (step) begin
      gold_a <= x1_state[BITS-1:0] ^ x2_state[BITS-1:0];
    end
  end

  always @(posedge clk) begin
    if (step_a) begin
      gold_b <= gold_a;
    end
  end

  assign busy = job_busy;
  assign full = shadow_full;
  assign gold = gold_b;

endmodule
