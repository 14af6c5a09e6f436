// Occasion scheduler

module occasion_sched #(
  parameter LANES = 6
) (
  input  wire                 clk,
  input  wire                 clk_gated,
  input  wire                 rst_n,
  input  wire                 mbist_en,

  input  wire                 run,
  input  wire [3:0]           ant_en,
  input  wire [7:0]           num_res,
  input  wire                 bist_running,
  input  wire                 reg_pending,

  output wire                 cfg_read,
  output wire [7:0]           cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0]         cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                 rec_write,
  output wire [7:0]           rec_addr,
  output wire [63:0]          rec_data,

  input  wire [3:0]           st_credit,
  input  wire [3:0]           st_sym_done,
  input  wire [3:0]           st_err_short,
  input  wire [3:0]           st_err_long,
  input  wire [3:0]           st_rd_done,
  input  wire [3:0]           st_ready,
  input  wire [3:0]           st_idle,

  output wire                 res_start,
  output wire                 sym_start,
  output wire                 sym_load,
  output wire                 step,
  output wire [10:0]          m0,
  output wire [30:0]          cinit,
  output wire [1:0]           comb,
  output wire [23:0]          theta0,
  output wire [23:0]          alpha,
  output wire [23:0]          beta,
  output wire [3:0]           sym_offset,
  output wire                 new_rep,
  input  wire                 gold_busy,
  input  wire                 gold_full,
  input  wire                 phase_busy,
  input  wire                 phase_full,

  output wire [3:0]           active,
  output wire                 bc_desc_valid,
  output wire [1:0]           bc_desc_comb,
  output wire [3:0]           bc_desc_off,
  output wire [7:0]           bc_desc_nprb,
  output wire                 bc_step_valid,
  output wire                 bc_step_first,
  output wire [LANES-1:0]     bc_step_lanes,
  output wire [1:0]           bc_step_comb,
  output wire [3:0]           bc_step_off,
  output wire [3:0]           bc_step_shift,
  output wire                 bc_rd_valid,
  output wire [7:0]           bc_rd_nprb,

  output wire                 root_enable,
  output wire                 busy,
  output wire                 ready,
  output wire                 walk_end,
  output wire [31:0]          occ_count,
  output wire [7:0]           rec_ptr,
  output wire [7:0]           err_set
);

  localparam [3:0] S_IDLE      = 4'd0;
  localparam [3:0] S_SELECT    = 4'd1;
  localparam [3:0] S_FETCH0    = 4'd2;
  localparam [3:0] S_CAPTURE0  = 4'd3;
  localparam [3:0] S_CHECK     = 4'd4;
  localparam [3:0] S_FETCH1    = 4'd5;
  localparam [3:0] S_CAPTURE1  = 4'd6;
  localparam [3:0] S_ANTENNAS  = 4'd7;
  localparam [3:0] S_SETUP0    = 4'd8;
  localparam [3:0] S_SETUP1    = 4'd9;
  localparam [3:0] S_RUN       = 4'd10;
  localparam [3:0] S_DRAIN     = 4'd11;
  localparam [3:0] S_WALK_END  = 4'd12;
  localparam [3:0] S_STOP      = 4'd13;

  localparam [1:0] R_IDLE  = 2'd0;
  localparam [1:0] R_WAIT  = 2'd1;
  localparam [1:0] R_WRITE = 2'd2;

  localparam [10:0] LANES_TONES = LANES;
  localparam [LANES-1:0] ALL_LANES = {LANES{1'b1}};

  // Register the partition status at the top edge
  reg [3:0] credit_q;
  reg [3:0] sym_done_q;
  reg [3:0] short_q;
  reg [3:0] long_q;
  reg [3:0] rd_done_q;
  reg [3:0] ready_q;
  reg [3:0] idle_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'd0;
      sym_done_q <= 4'd0;
      short_q <= 4'd0;
      long_q <= 4'd0;
      rd_done_q <= 4'd0;
      ready_q <= 4'd0;
      idle_q <= 4'd0;
    end else begin
      credit_q <= st_credit;
      sym_done_q <= st_sym_done;
      short_q <= st_sym_done & st_err_short;
      long_q <= st_sym_done & st_err_long;
      rd_done_q <= st_rd_done;
      ready_q <= st_ready;
      idle_q <= st_idle;
    end
  end

  // Resource configuration, captured from cfg_ram
  reg         cfg_enable;
  reg [1:0]   cfg_comb;
  reg [3:0]   cfg_re_offset;
  reg [7:0]   cfg_nprb;
  reg [3:0]   cfg_nsym;
  reg [5:0]   cfg_nrep;
  reg [30:0]  cfg_cinit;
  reg [15:0]  cfg_mute;
  reg [10:0]  cfg_m0;
  reg [23:0]  cfg_theta0;
  reg [23:0]  cfg_alpha;
  reg [23:0]  cfg_beta;

  reg [3:0]   state;
  reg [3:0]   state_next;
  reg [1:0]   retire;
  reg [1:0]   retire_next;
  reg [7:0]   res_index;
  reg [31:0]  occasion;
  reg [7:0]   record_ptr;
  reg [3:0]   res_antennas;
  reg [3:0]   antenna_active;
  reg [2:0]   settle;

  always @(posedge clk_gated) begin
    if (state == S_CAPTURE0) begin
      cfg_enable <= cfg_data[0];
      cfg_comb <= cfg_data[2:1];
      cfg_re_offset <= cfg_data[6:3];
      cfg_nprb <= cfg_data[15:8];
      cfg_nsym <= cfg_data[19:16];
      cfg_nrep <= cfg_data[25:20];
      cfg_cinit <= cfg_data[62:32];
      cfg_mute <= cfg_data[79:64];
      cfg_m0 <= cfg_data[90:80];
      cfg_theta0 <= cfg_data[119:96];
    end
  end

  always @(posedge clk_gated) begin
    if (state == S_CAPTURE1) begin
      cfg_alpha <= cfg_data[23:0];
      cfg_beta <= cfg_data[55:32];
    end
  end

  // Clamp fields so that a bad table entry cannot hang the walk
  wire [7:0] nprb_limited = (cfg_nprb == 8'd0) ? 8'd1 : (cfg_nprb > 8'd216) ? 8'd216 : cfg_nprb;
  wire [3:0] nsym_limited = (cfg_nsym == 4'd0) ? 4'd1 : cfg_nsym;
  wire [5:0] nrep_limited = (cfg_nrep == 6'd0) ? 6'd1 : cfg_nrep;

  reg [10:0] symbol_tones;
  always @(*) begin
    case (cfg_comb)
      2'd0: symbol_tones = {nprb_limited, 2'b00} + {1'b0, nprb_limited, 1'b0};
      2'd1: symbol_tones = {2'b00, nprb_limited, 1'b0} + {3'b000, nprb_limited};
      2'd2: symbol_tones = {2'b00, nprb_limited, 1'b0};
      default: symbol_tones = {3'b000, nprb_limited};
    endcase
  end

  reg [3:0] comb_size;
  always @(*) begin
    case (cfg_comb)
      2'd0: comb_size = 4'd2;
      2'd1: comb_size = 4'd4;
      2'd2: comb_size = 4'd6;
      default: comb_size = 4'd12;
    endcase
  end

  // Comb offset of a symbol from l mod K
  function [3:0] comb_offset(input [1:0] comb_code, input [3:0] re_offset, input [3:0] phase);
    reg [3:0] kp;
    reg [4:0] sum;
    begin
      case (comb_code)
        2'd0: kp = {3'b000, phase[0]};
        2'd1: kp = {2'b00, phase[0], phase[1]};
        2'd2: begin
          case (phase)
            4'd0: kp = 4'd0;
            4'd1: kp = 4'd3;
            4'd2: kp = 4'd1;
            4'd3: kp = 4'd4;
            4'd4: kp = 4'd2;
            default: kp = 4'd5;
          endcase
        end
        default: begin
          case (phase)
            4'd0: kp = 4'd0;
            4'd1: kp = 4'd6;
            4'd2: kp = 4'd3;
            4'd3: kp = 4'd9;
            4'd4: kp = 4'd1;
            4'd5: kp = 4'd7;
            4'd6: kp = 4'd4;
            4'd7: kp = 4'd10;
            4'd8: kp = 4'd2;
            4'd9: kp = 4'd8;
            4'd10: kp = 4'd5;
            default: kp = 4'd11;
          endcase
        end
      endcase
      sum = {1'b0, re_offset} + {1'b0, kp};
      case (comb_code)
        2'd0: comb_offset = {3'b000, sum[0]};
        2'd1: comb_offset = {2'b00, sum[1:0]};
        2'd2: begin
          if (sum >= 5'd18) begin
            sum = sum - 5'd18;
          end else if (sum >= 5'd12) begin
            sum = sum - 5'd12;
          end else if (sum >= 5'd6) begin
            sum = sum - 5'd6;
          end
          comb_offset = sum[3:0];
        end
        default: begin
          if (sum >= 5'd24) begin
            sum = sum - 5'd24;
          end else if (sum >= 5'd12) begin
            sum = sum - 5'd12;
          end
          comb_offset = sum[3:0];
        end
      endcase
    end
  endfunction

  // Hits per subcarrier: R * ceil(S/K)
  function [3:0] symbols_per_comb(input [3:0] symbols, input [1:0] code);
    begin
      case (code)
        2'd0: symbols_per_comb = {1'b0, symbols[3:1]} + {3'd0, symbols[0]};
        2'd1: symbols_per_comb = {2'd0, symbols[3:2]} + {3'd0, |symbols[1:0]};
        2'd2: symbols_per_comb = (symbols > 4'd12) ? 4'd3 : (symbols > 4'd6) ? 4'd2 : 4'd1;
        default: symbols_per_comb = (symbols > 4'd12) ? 4'd2 : 4'd1;
      endcase
    end
  endfunction

  // Scale shift: the smallest n of 1 to 15 with hits <= 2^(n-1)
  function [3:0] scale_shift(input [8:0] hits);
    integer n;
    begin
      scale_shift = 4'd15;
      for (n = 15; n >= 1; n = n - 1) begin
        if ({7'd0, hits} <= (16'd1 << (n - 1))) begin
          scale_shift = n[3:0];
        end
      end
    end
  endfunction

  // Derived resource values
  reg [10:0] res_tones;
  reg [8:0]  res_hits;
  reg [3:0]  res_shift;

  always @(posedge clk_gated) begin
    if (state == S_SETUP0) begin
      res_tones <= symbol_tones;
      res_hits <= nrep_limited * symbols_per_comb(nsym_limited, cfg_comb);
    end
  end

  always @(posedge clk_gated) begin
    if (state == S_SETUP1) begin
      res_shift <= scale_shift(res_hits);
    end
  end

  // Descriptor and credit counts per antenna
  reg [1:0]  desc_count [0:3];
  reg [9:0]  credit_count [0:3];
  reg [3:0]  desc_room;
  reg [3:0]  credit_held;
  integer a;

  reg  [3:0] credit_nonzero;

  always @(*) begin
    for (a = 0; a < 4; a = a + 1) begin
      desc_room[a] = ~antenna_active[a] | (desc_count[a] != 2'd2);
      credit_held[a] = ~antenna_active[a] | credit_nonzero[a];
    end
  end

  wire desc_free = &desc_room;
  wire credit_ok = &credit_held;
  reg  desc_all_freed;

  always @(*) begin
    desc_all_freed = 1'b1;
    for (a = 0; a < 4; a = a + 1) begin
      if (desc_count[a] != 2'd0) begin
        desc_all_freed = 1'b0;
      end
    end
  end

  // Descriptor cursor
  reg [9:0] desc_left;
  reg [3:0] desc_sym;
  reg [3:0] desc_phase;
  reg       desc_hold;
  wire      desc_send = (state == S_RUN) & (desc_left != 10'd0) & desc_free & ~desc_hold;

  // Set-up cursor
  reg [9:0] setup_left;
  reg [3:0] setup_sym;
  reg [3:0] setup_phase;
  reg       setup_first;
  reg [3:0] setup_offset;
  wire      setup_send = (state == S_RUN) & (setup_left != 10'd0) & ~gold_busy & ~gold_full & ~phase_busy & ~phase_full;

  // Step cursor
  reg [9:0]  step_left;
  reg        in_symbol;
  reg [10:0] tones_left;
  reg        step_first_pending;
  reg [3:0]  step_offset;
  reg        prev_step;
  reg [1:0]  idle_cycles;
  reg        res_stepped;

  wire load_send = (state == S_RUN) & ~in_symbol & (step_left != 10'd0) & gold_full & phase_full & (retire == R_IDLE);
  wire gap_ok = (prev_step & ~step_first_pending) | (idle_cycles == 2'd2);
  wire step_send = (state == S_RUN) & in_symbol & credit_ok & gap_ok;
  wire step_last = tones_left <= LANES_TONES;
  wire [LANES-1:0] step_lanes = step_last ? ~(ALL_LANES << tones_left[3:0]) : ALL_LANES;

  // Walk
  wire [7:0] res_limit = (num_res > 8'd128) ? 8'd128 : num_res;
  wire       runnable = cfg_enable & ~cfg_mute[occasion[3:0]];
  wire       ready_all = &ready_q;
  wire       steps_done = (step_left == 10'd0) & ~in_symbol & (desc_left == 10'd0);

  always @(*) begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (run & ready_all & ~bist_running) begin
          state_next = S_SELECT;
        end
      end
      S_SELECT: begin
        // The next resource waits until the grid before it has left every
        // antenna, so that run, NUM_RES, the entry and ant_en are read after
        // that readout.
        if (retire != R_IDLE) begin
          state_next = S_SELECT;
        end else if (~run | bist_running) begin
          state_next = S_STOP;
        end else if (res_index >= res_limit) begin
          state_next = S_WALK_END;
        end else begin
          state_next = S_FETCH0;
        end
      end
      S_FETCH0: state_next = S_CAPTURE0;
      S_CAPTURE0: state_next = S_CHECK;
      S_CHECK: state_next = runnable ? S_FETCH1 : S_SELECT;
      S_FETCH1: state_next = S_CAPTURE1;
      S_CAPTURE1: state_next = S_ANTENNAS;
      S_ANTENNAS: begin
        if ((res_antennas == antenna_active) & (settle == 3'd0)) begin
          state_next = S_SETUP0;
        end
      end
      S_SETUP0: state_next = S_SETUP1;
      S_SETUP1: state_next = S_RUN;
      S_RUN: begin
        if (steps_done) begin
          state_next = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (desc_all_freed & (retire == R_IDLE)) begin
          state_next = S_SELECT;
        end
      end
      S_WALK_END: begin
        if (retire == R_IDLE) begin
          state_next = S_SELECT;
        end
      end
      S_STOP: begin
        if (retire == R_IDLE) begin
          state_next = S_IDLE;
        end
      end
      default: state_next = S_IDLE;
    endcase
  end

  wire retire_start = (state == S_DRAIN) & (state_next == S_SELECT);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      res_index <= 8'd0;
    end else if (state == S_STOP) begin
      res_index <= 8'd0;
    end else if ((state == S_CHECK) & ~runnable) begin
      res_index <= res_index + 8'd1;
    end else if (retire_start) begin
      res_index <= res_index + 8'd1;
    end else if ((state == S_WALK_END) & (retire == R_IDLE)) begin
      res_index <= 8'd0;
    end
  end

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      occasion <= 32'd0;
    end else if ((state == S_WALK_END) & (retire == R_IDLE)) begin
      occasion <= occasion + 32'd1;
    end
  end

  // Switch antennas only with no resource in retire
  always @(posedge clk) begin
    if (!rst_n) begin
      res_antennas <= 4'd0;
    end else if (state == S_CAPTURE1) begin
      res_antennas <= ant_en;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      antenna_active <= 4'd0;
      settle <= 3'd0;
    end else if ((state == S_ANTENNAS) & (res_antennas != antenna_active) & (retire == R_IDLE)) begin
      antenna_active <= res_antennas;
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // Cursor updates
  always @(posedge clk_gated) begin
    if (!rst_n) begin
      desc_left <= 10'd0;
      desc_hold <= 1'b0;
    end else if (state == S_SETUP0) begin
      desc_left <= nsym_limited * nrep_limited;
      desc_hold <= 1'b0;
    end else begin
      desc_hold <= desc_send;
      if (desc_send) begin
        desc_left <= desc_left - 10'd1;
      end
    end
  end

  always @(posedge clk_gated) begin
    if (state == S_SETUP0) begin
      desc_sym <= 4'd0;
      desc_phase <= 4'd0;
    end else if (desc_send) begin
      if (desc_sym == nsym_limited - 4'd1) begin
        desc_sym <= 4'd0;
        desc_phase <= 4'd0;
      end else begin
        desc_sym <= desc_sym + 4'd1;
        desc_phase <= (desc_phase == comb_size - 4'd1) ? 4'd0 : desc_phase + 4'd1;
      end
    end
  end

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      setup_left <= 10'd0;
    end else if (state == S_SETUP0) begin
      setup_left <= nsym_limited * nrep_limited;
    end else if (setup_send) begin
      setup_left <= setup_left - 10'd1;
    end
  end

  always @(posedge clk_gated) begin
    if (state == S_SETUP0) begin
      setup_sym <= 4'd0;
      setup_phase <= 4'd0;
      setup_first <= 1'b1;
    end else if (setup_send) begin
      setup_first <= 1'b0;
      if (setup_sym == nsym_limited - 4'd1) begin
        setup_sym <= 4'd0;
        setup_phase <= 4'd0;
      end else begin
        setup_sym <= setup_sym + 4'd1;
        setup_phase <= (setup_phase == comb_size - 4'd1) ? 4'd0 : setup_phase + 4'd1;
      end
    end
  end

  // Offsets follow the cursors a cycle later, which the spacing of sends allows
  reg [3:0] desc_off_now;
  reg [3:0] setup_off_now;

  always @(posedge clk_gated) begin
    desc_off_now <= comb_offset(cfg_comb, cfg_re_offset, desc_phase);
    setup_off_now <= comb_offset(cfg_comb, cfg_re_offset, setup_phase);
  end

  always @(posedge clk_gated) begin
    if (setup_send) begin
      setup_offset <= setup_off_now;
    end
  end

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      step_left <= 10'd0;
      in_symbol <= 1'b0;
      step_first_pending <= 1'b0;
      res_stepped <= 1'b0;
    end else if (state == S_SETUP0) begin
      step_left <= nsym_limited * nrep_limited;
      in_symbol <= 1'b0;
      res_stepped <= 1'b0;
    end else if (load_send) begin
      in_symbol <= 1'b1;
      step_first_pending <= 1'b1;
    end else if (step_send) begin
      step_first_pending <= 1'b0;
      res_stepped <= 1'b1;
      if (step_last) begin
        in_symbol <= 1'b0;
        step_left <= step_left - 10'd1;
      end
    end
  end

  always @(posedge clk_gated) begin
    if (load_send) begin
      tones_left <= res_tones;
      step_offset <= setup_offset;
    end else if (step_send) begin
      tones_left <= tones_left - LANES_TONES;
    end
  end

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      prev_step <= 1'b0;
      idle_cycles <= 2'd2;
    end else begin
      prev_step <= step_send;
      if (step_send) begin
        idle_cycles <= 2'd0;
      end else if (idle_cycles != 2'd2) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
    end
  end

  // Count descriptors and credits
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_count
      wire desc_up = desc_send & antenna_active[g];
      wire credit_down = step_send & antenna_active[g];

      always @(posedge clk) begin
        if (!rst_n) begin
          desc_count[g] <= 2'd0;
        end else if (desc_up & ~sym_done_q[g]) begin
          desc_count[g] <= desc_count[g] + 2'd1;
        end else if (~desc_up & sym_done_q[g] & (desc_count[g] != 2'd0)) begin
          desc_count[g] <= desc_count[g] - 2'd1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          credit_count[g] <= 10'd0;
        end else if (credit_q[g] & ~credit_down) begin
          credit_count[g] <= credit_count[g] + 10'd1;
        end else if (~credit_q[g] & credit_down) begin
          credit_count[g] <= credit_count[g] - 10'd1;
        end
      end

      // Keep the nonzero flag beside the count to shorten the step decision
      wire credit_many = credit_count[g] > 10'd1;
      wire credit_one = credit_count[g] == 10'd1;

      always @(posedge clk) begin
        if (!rst_n) begin
          credit_nonzero[g] <= 1'b0;
        end else begin
          credit_nonzero[g] <= credit_q[g] | credit_many | (credit_one & ~credit_down);
        end
      end
    end
  endgenerate

  // Flags of the running resource and of the one in retire
  reg [3:0]  run_short;
  reg [3:0]  run_long;
  reg [3:0]  ret_short;
  reg [3:0]  ret_long;
  reg [3:0]  ret_done;
  reg [3:0]  ret_antennas;
  reg [7:0]  ret_index;
  reg [15:0] ret_occasion;
  reg [15:0] cycles;
  reg        cycles_on;

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      run_short <= 4'd0;
      run_long <= 4'd0;
    end else if (retire_start) begin
      run_short <= 4'd0;
      run_long <= 4'd0;
    end else begin
      run_short <= run_short | short_q;
      run_long <= run_long | long_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      retire <= R_IDLE;
    end else begin
      retire <= retire_next;
    end
  end

  always @(*) begin
    retire_next = retire;
    case (retire)
      R_IDLE: begin
        if (retire_start) begin
          retire_next = R_WAIT;
        end
      end
      R_WAIT: begin
        if (&(ret_done | rd_done_q | ~ret_antennas)) begin
          retire_next = R_WRITE;
        end
      end
      R_WRITE: retire_next = R_IDLE;
      default: retire_next = R_IDLE;
    endcase
  end

  always @(posedge clk_gated) begin
    if (retire_start) begin
      ret_short <= run_short | short_q;
      ret_long <= run_long | long_q;
      ret_done <= 4'd0;
      ret_antennas <= antenna_active;
      ret_index <= res_index;
      ret_occasion <= occasion[15:0];
    end else if (retire != R_IDLE) begin
      ret_done <= ret_done | rd_done_q;
    end
  end

  // Cycles from the first step to the record
  wire first_step = step_send & ~res_stepped;

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      cycles_on <= 1'b0;
    end else if (first_step) begin
      cycles_on <= 1'b1;
    end else if (retire == R_WRITE) begin
      cycles_on <= 1'b0;
    end
  end

  always @(posedge clk_gated) begin
    if (first_step) begin
      cycles <= 16'd0;
    end else if (cycles_on & (cycles != 16'hFFFF)) begin
      cycles <= cycles + 16'd1;
    end
  end

  // Record write
  always @(posedge clk_gated) begin
    if (!rst_n) begin
      record_ptr <= 8'd0;
    end else if (retire == R_WRITE) begin
      record_ptr <= record_ptr + 8'd1;
    end
  end

  assign rec_write = (retire == R_WRITE);
  assign rec_addr = record_ptr;
  assign rec_data = {12'd0, cycles, 4'd0, ret_long, ret_short, ret_occasion, ret_index};

  assign cfg_read = (state == S_FETCH0) | (state == S_FETCH1);
  assign cfg_addr = {res_index[6:0], state == S_FETCH1};

  // Broadcast control, delayed two cycles to meet the phasors
  reg                 d1_desc_valid;
  reg [13:0]          d1_desc;
  reg                 d1_step_valid;
  reg [LANES+10:0]    d1_step;
  reg                 d1_rd_valid;
  reg                 d2_desc_valid;
  reg [13:0]          d2_desc;
  reg                 d2_step_valid;
  reg [LANES+10:0]    d2_step;
  reg                 d2_rd_valid;

  always @(posedge clk_gated) begin
    if (!rst_n) begin
      d1_desc_valid <= 1'b0;
      d1_step_valid <= 1'b0;
      d1_rd_valid <= 1'b0;
      d2_desc_valid <= 1'b0;
      d2_step_valid <= 1'b0;
      d2_rd_valid <= 1'b0;
    end else begin
      d1_desc_valid <= desc_send;
      d1_step_valid <= step_send;
      d1_rd_valid <= retire_start;
      d2_desc_valid <= d1_desc_valid;
      d2_step_valid <= d1_step_valid;
      d2_rd_valid <= d1_rd_valid;
    end
  end

  always @(posedge clk_gated) begin
    if (desc_send) begin
      d1_desc <= {nprb_limited, desc_off_now, cfg_comb};
    end
    if (d1_desc_valid) begin
      d2_desc <= d1_desc;
    end
  end

  always @(posedge clk_gated) begin
    if (step_send) begin
      d1_step <= {res_shift, step_offset, cfg_comb, step_lanes, step_first_pending};
    end
    if (d1_step_valid) begin
      d2_step <= d1_step;
    end
  end

  assign bc_desc_valid = d2_desc_valid;
  assign bc_desc_comb = d2_desc[1:0];
  assign bc_desc_off = d2_desc[5:2];
  assign bc_desc_nprb = d2_desc[13:6];
  assign bc_step_valid = d2_step_valid;
  assign bc_step_first = d2_step[0];
  assign bc_step_lanes = d2_step[LANES:1];
  assign bc_step_comb = d2_step[LANES+2:LANES+1];
  assign bc_step_off = d2_step[LANES+6:LANES+3];
  assign bc_step_shift = d2_step[LANES+10:LANES+7];
  assign bc_rd_valid = d2_rd_valid;

  // The readout takes nprb from the last descriptor, which belongs to the same resource
  assign bc_rd_nprb = d2_desc[13:6];

  // Generator controls
  assign res_start = (state == S_SETUP0);
  assign sym_start = setup_send;
  assign sym_load = load_send;
  assign step = step_send;
  assign m0 = cfg_m0;
  assign cinit = cfg_cinit;
  assign comb = cfg_comb;
  assign theta0 = cfg_theta0;
  assign alpha = cfg_alpha;
  assign beta = cfg_beta;
  assign sym_offset = setup_off_now;
  assign new_rep = (setup_sym == 4'd0) & ~setup_first;

  // Root clock gate enable, one cycle ahead of the gated logic
  // The request is built from registers only (the start condition stands in
  // for the next state), so that its register can be clocked ahead of the
  // balanced tree and still meet setup.
  reg [2:0] linger;
  reg       root_enable_q;
  wire      root_wanted = (state != S_IDLE) | (retire != R_IDLE) |
                          (run & ready_all & ~bist_running) | reg_pending |
                          ~ready_all | ~(&idle_q) | mbist_en | ~rst_n;

  always @(posedge clk) begin
    if (root_wanted) begin
      linger <= 3'd7;
    end else if (linger != 3'd0) begin
      linger <= linger - 3'd1;
    end
  end

  always @(posedge clk) begin
    root_enable_q <= root_wanted | (linger != 3'd0);
  end

  assign root_enable = root_enable_q;
  assign active = antenna_active;

  // Status
  assign busy = (state == S_FETCH1) | (state == S_CAPTURE1) | (state == S_ANTENNAS) |
                (state == S_SETUP0) | (state == S_SETUP1) | (state == S_RUN) | (state == S_DRAIN) |
                (retire != R_IDLE);
  assign ready = ready_all;
  assign walk_end = (state == S_WALK_END) & (retire == R_IDLE);
  assign occ_count = occasion;
  assign rec_ptr = record_ptr;
  assign err_set = {long_q, short_q};

endmodule
