// Vaduz-PRS top level

// The lanes of each partition, 3 to 6; the block is delivered at 6. A build
// may set another value with the define VADUZ_LANES.
`ifndef VADUZ_LANES
`define VADUZ_LANES 6
`endif

module vaduz_prs (
  input  wire          clk_core,
  input  wire          clk_reg,
  input  wire          rst_core_n,
  input  wire          rst_reg_n,
  input  wire          test_mode,
  input  wire          mbist_en,
  input  wire          scan_en,
  // Each scan_in bit reaches its partition chain through a segment of the
  // top's own flops, which is stitched in after placement
  input  wire [31:0]   scan_in,
  output wire [31:0]   scan_out,
  input  wire [255:0]  tone0_data,
  input  wire          tone0_valid,
  input  wire          tone0_last,
  input  wire          tone0_first,
  output wire          tone0_ready,
  input  wire [255:0]  tone1_data,
  input  wire          tone1_valid,
  input  wire          tone1_last,
  input  wire          tone1_first,
  output wire          tone1_ready,
  input  wire [255:0]  tone2_data,
  input  wire          tone2_valid,
  input  wire          tone2_last,
  input  wire          tone2_first,
  output wire          tone2_ready,
  input  wire [255:0]  tone3_data,
  input  wire          tone3_valid,
  input  wire          tone3_last,
  input  wire          tone3_first,
  output wire          tone3_ready,
  output wire [255:0]  est0_data,
  output wire          est0_valid,
  output wire          est0_last,
  input  wire          est0_ready,
  output wire [255:0]  est1_data,
  output wire          est1_valid,
  output wire          est1_last,
  input  wire          est1_ready,
  output wire [255:0]  est2_data,
  output wire          est2_valid,
  output wire          est2_last,
  input  wire          est2_ready,
  output wire [255:0]  est3_data,
  output wire          est3_valid,
  output wire          est3_last,
  input  wire          est3_ready,
  input  wire          reg_req,
  input  wire          reg_we,
  input  wire [15:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata
);

  localparam LANES = `VADUZ_LANES;

  // Resets
  wire rst_core_sync_n;
  wire rst_reg_sync_n;
  wire rst_handshake_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // The core side of the register handshake follows the register-port reset
  reset_sync u_rst_handshake (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_handshake_n)
  );

  // Root clock gate
  wire root_enable;
  wire clk_root;

  clk_gate u_root_gate (
    .clk         (clk_core),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_root)
  );

  // Register port
  wire         run;
  wire [3:0]   ant_en;
  wire [7:0]   num_res;
  wire         bist_start;
  wire         reg_pending;
  wire         sched_busy;
  wire         sched_ready;
  wire         walk_end;
  wire [31:0]  occ_count;
  wire [7:0]   rec_ptr;
  wire [7:0]   err_set;
  wire         bist_done;
  wire         bist_running;
  wire [3:0]   bist_part_fail;
  wire         bist_cfg_fail;
  wire         bist_rec_fail;
  wire [47:0]  bist_banks;
  wire         cfg_reg_start;
  wire         cfg_reg_write;
  wire [7:0]   cfg_reg_entry;
  wire [1:0]   cfg_reg_word;
  wire [31:0]  cfg_reg_wdata;
  wire         cfg_reg_done;
  wire [31:0]  cfg_reg_rdata;
  wire         rec_reg_start;
  wire [7:0]   rec_reg_entry;
  wire         rec_reg_word;
  wire         rec_reg_done;
  wire [31:0]  rec_reg_rdata;

  reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_sync_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .rst_handshake_n (rst_handshake_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .run             (run),
    .ant_en          (ant_en),
    .num_res         (num_res),
    .bist_start      (bist_start),
    .pending         (reg_pending),
    .busy            (sched_busy),
    .ready           (sched_ready),
    .walk_end        (walk_end),
    .occ_count       (occ_count),
    .rec_ptr         (rec_ptr),
    .err_set         (err_set),
    .bist_done       (bist_done),
    .bist_running    (bist_running),
    .bist_part_fail  (bist_part_fail),
    .bist_cfg_fail   (bist_cfg_fail),
    .bist_rec_fail   (bist_rec_fail),
    .bist_banks      (bist_banks),
    .cfg_start       (cfg_reg_start),
    .cfg_write       (cfg_reg_write),
    .cfg_entry       (cfg_reg_entry),
    .cfg_word        (cfg_reg_word),
    .cfg_wdata       (cfg_reg_wdata),
    .cfg_done        (cfg_reg_done),
    .cfg_rdata       (cfg_reg_rdata),
    .rec_start       (rec_reg_start),
    .rec_entry       (rec_reg_entry),
    .rec_word        (rec_reg_word),
    .rec_done        (rec_reg_done),
    .rec_rdata       (rec_reg_rdata)
  );

  // Partition status
  wire [3:0]   st_credit;
  wire [3:0]   st_sym_done;
  wire [3:0]   st_err_short;
  wire [3:0]   st_err_long;
  wire [3:0]   st_rd_done;
  wire [3:0]   st_ready;
  wire [3:0]   st_idle;
  wire [47:0]  st_bist_fail;

  // Scheduler
  wire                 sched_cfg_read;
  wire [7:0]           sched_cfg_addr;
  wire [127:0]         sched_cfg_data;
  wire                 sched_rec_write;
  wire [7:0]           sched_rec_addr;
  wire [63:0]          sched_rec_data;
  wire                 res_start;
  wire                 sym_start;
  wire                 sym_load;
  wire                 step;
  wire [10:0]          m0;
  wire [30:0]          cinit;
  wire [1:0]           comb;
  wire [23:0]          theta0;
  wire [23:0]          alpha;
  wire [23:0]          beta;
  wire [3:0]           sym_offset;
  wire                 new_rep;
  wire                 gold_busy;
  wire                 gold_full;
  wire                 phase_busy;
  wire                 phase_full;
  wire [3:0]           active;
  wire                 desc_valid;
  wire [1:0]           desc_comb;
  wire [3:0]           desc_off;
  wire [7:0]           desc_nprb;
  wire                 step_valid;
  wire                 step_first;
  wire [LANES-1:0]     step_lanes;
  wire [1:0]           step_comb;
  wire [3:0]           step_off;
  wire [3:0]           step_shift;
  wire                 rd_valid;
  wire [7:0]           rd_nprb;

  occasion_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk           (clk_core),
    .clk_gated     (clk_root),
    .rst_n         (rst_core_sync_n),
    .mbist_en      (mbist_en),
    .run           (run),
    .ant_en        (ant_en),
    .num_res       (num_res),
    .bist_running  (bist_running),
    .reg_pending   (reg_pending),
    .cfg_read      (sched_cfg_read),
    .cfg_addr      (sched_cfg_addr),
    .cfg_data      (sched_cfg_data),
    .rec_write     (sched_rec_write),
    .rec_addr      (sched_rec_addr),
    .rec_data      (sched_rec_data),
    .st_credit     (st_credit),
    .st_sym_done   (st_sym_done),
    .st_err_short  (st_err_short),
    .st_err_long   (st_err_long),
    .st_rd_done    (st_rd_done),
    .st_ready      (st_ready),
    .st_idle       (st_idle),
    .res_start     (res_start),
    .sym_start     (sym_start),
    .sym_load      (sym_load),
    .step          (step),
    .m0            (m0),
    .cinit         (cinit),
    .comb          (comb),
    .theta0        (theta0),
    .alpha         (alpha),
    .beta          (beta),
    .sym_offset    (sym_offset),
    .new_rep       (new_rep),
    .gold_busy     (gold_busy),
    .gold_full     (gold_full),
    .phase_busy    (phase_busy),
    .phase_full    (phase_full),
    .active        (active),
    .bc_desc_valid (desc_valid),
    .bc_desc_comb  (desc_comb),
    .bc_desc_off   (desc_off),
    .bc_desc_nprb  (desc_nprb),
    .bc_step_valid (step_valid),
    .bc_step_first (step_first),
    .bc_step_lanes (step_lanes),
    .bc_step_comb  (step_comb),
    .bc_step_off   (step_off),
    .bc_step_shift (step_shift),
    .bc_rd_valid   (rd_valid),
    .bc_rd_nprb    (rd_nprb),
    .root_enable   (root_enable),
    .busy          (sched_busy),
    .ready         (sched_ready),
    .walk_end      (walk_end),
    .occ_count     (occ_count),
    .rec_ptr       (rec_ptr),
    .err_set       (err_set)
  );

  // Scrambling and phasors
  wire [2*LANES-1:0]   step_gold;
  wire [16*LANES-1:0]  step_cos;
  wire [16*LANES-1:0]  step_sin;

  gold_gen #(
    .LANES (LANES)
  ) u_gold (
    .clk       (clk_root),
    .rst_n     (rst_core_sync_n),
    .res_start (res_start),
    .m0        (m0),
    .cinit     (cinit),
    .sym_start (sym_start),
    .sym_load  (sym_load),
    .step      (step),
    .busy      (gold_busy),
    .full      (gold_full),
    .gold      (step_gold)
  );

  phase_gen #(
    .LANES (LANES)
  ) u_phase (
    .clk       (clk_root),
    .rst_n     (rst_core_sync_n),
    .res_start (res_start),
    .comb      (comb),
    .theta0    (theta0),
    .alpha     (alpha),
    .beta      (beta),
    .sym_start (sym_start),
    .offset    (sym_offset),
    .new_rep   (new_rep),
    .sym_load  (sym_load),
    .step      (step),
    .busy      (phase_busy),
    .full      (phase_full),
    .cos_out   (step_cos),
    .sin_out   (step_sin)
  );

  // Memory BIST
  wire          bist_valid;
  wire          bist_op;
  wire [7:0]    bist_addr;
  wire          bist_data;
  wire          bist_clear;
  wire          bist_end;
  wire [127:0]  cfg_bist_rdata;
  wire [63:0]   rec_bist_rdata;

  mbist_ctrl u_mbist (
    .clk          (clk_root),
    .rst_n        (rst_core_sync_n),
    .mbist_en     (mbist_en),
    .run          (run),
    .start        (bist_start),
    .ready_all    (sched_ready),
    .st_bist_fail (st_bist_fail),
    .bist_valid   (bist_valid),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_end     (bist_end),
    .cfg_rdata    (cfg_bist_rdata),
    .rec_rdata    (rec_bist_rdata),
    .running      (bist_running),
    .done         (bist_done),
    .part_fail    (bist_part_fail),
    .cfg_fail     (bist_cfg_fail),
    .rec_fail     (bist_rec_fail),
    .banks        (bist_banks)
  );

  // Configuration and record SRAMs
  cfg_ram u_cfg_ram (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .test_mode  (test_mode),
    .sched_read (sched_cfg_read),
    .sched_addr (sched_cfg_addr),
    .sched_data (sched_cfg_data),
    .reg_start  (cfg_reg_start),
    .reg_write  (cfg_reg_write),
    .reg_entry  (cfg_reg_entry),
    .reg_word   (cfg_reg_word),
    .reg_wdata  (cfg_reg_wdata),
    .reg_done   (cfg_reg_done),
    .reg_rdata  (cfg_reg_rdata),
    .bist_mode  (bist_running),
    .bist_ce    (bist_valid),
    .bist_we    (~bist_op),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_rdata (cfg_bist_rdata)
  );

  rec_ram u_rec_ram (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .sched_write (sched_rec_write),
    .sched_addr  (sched_rec_addr),
    .sched_wdata (sched_rec_data),
    .reg_start   (rec_reg_start),
    .reg_entry   (rec_reg_entry),
    .reg_word    (rec_reg_word),
    .reg_done    (rec_reg_done),
    .reg_rdata   (rec_reg_rdata),
    .bist_mode   (bist_running),
    .bist_ce     (bist_valid),
    .bist_we     (~bist_op),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_rdata  (rec_bist_rdata)
  );

  // Antenna 0
  wire                  bc0_active;
  wire                  bc0_desc_valid;
  wire [1:0]            bc0_desc_comb;
  wire [3:0]            bc0_desc_off;
  wire [7:0]            bc0_desc_nprb;
  wire                  bc0_step_valid;
  wire                  bc0_step_first;
  wire [LANES-1:0]      bc0_step_lanes;
  wire [1:0]            bc0_step_comb;
  wire [3:0]            bc0_step_off;
  wire [3:0]            bc0_step_shift;
  wire [2*LANES-1:0]    bc0_step_gold;
  wire [16*LANES-1:0]   bc0_step_cos;
  wire [16*LANES-1:0]   bc0_step_sin;
  wire                  bc0_rd_valid;
  wire [7:0]            bc0_rd_nprb;
  wire                  bc0_bist_valid;
  wire                  bc0_bist_op;
  wire [7:0]            bc0_bist_addr;
  wire                  bc0_bist_data;
  wire                  bc0_bist_clear;
  wire                  bc0_bist_end;

  bcast #(
    .LANES (LANES)
  ) u_bcast0 (
    .clk           (clk_root),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .active        (active[0]),
    .desc_valid    (desc_valid),
    .desc_comb     (desc_comb),
    .desc_off      (desc_off),
    .desc_nprb     (desc_nprb),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_lanes    (step_lanes),
    .step_comb     (step_comb),
    .step_off      (step_off),
    .step_shift    (step_shift),
    .step_gold     (step_gold),
    .step_cos      (step_cos),
    .step_sin      (step_sin),
    .rd_valid      (rd_valid),
    .rd_nprb       (rd_nprb),
    .bist_valid    (bist_valid),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_end      (bist_end),
    .bc_active     (bc0_active),
    .bc_desc_valid (bc0_desc_valid),
    .bc_desc_comb  (bc0_desc_comb),
    .bc_desc_off   (bc0_desc_off),
    .bc_desc_nprb  (bc0_desc_nprb),
    .bc_step_valid (bc0_step_valid),
    .bc_step_first (bc0_step_first),
    .bc_step_lanes (bc0_step_lanes),
    .bc_step_comb  (bc0_step_comb),
    .bc_step_off   (bc0_step_off),
    .bc_step_shift (bc0_step_shift),
    .bc_step_gold  (bc0_step_gold),
    .bc_step_cos   (bc0_step_cos),
    .bc_step_sin   (bc0_step_sin),
    .bc_rd_valid   (bc0_rd_valid),
    .bc_rd_nprb    (bc0_rd_nprb),
    .bc_bist_valid (bc0_bist_valid),
    .bc_bist_op    (bc0_bist_op),
    .bc_bist_addr  (bc0_bist_addr),
    .bc_bist_data  (bc0_bist_data),
    .bc_bist_clear (bc0_bist_clear),
    .bc_bist_end   (bc0_bist_end)
  );

  prs_antenna u_ant0 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_sync_n),
    .test_mode     (test_mode),
    .mbist_en      (mbist_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .tone_data     (tone0_data),
    .tone_valid    (tone0_valid),
    .tone_last     (tone0_last),
    .tone_first    (tone0_first),
    .tone_ready    (tone0_ready),
    .est_data      (est0_data),
    .est_valid     (est0_valid),
    .est_last      (est0_last),
    .est_ready     (est0_ready),
    .bc_active     (bc0_active),
    .bc_desc_valid (bc0_desc_valid),
    .bc_desc_comb  (bc0_desc_comb),
    .bc_desc_off   (bc0_desc_off),
    .bc_desc_nprb  (bc0_desc_nprb),
    .bc_step_valid (bc0_step_valid),
    .bc_step_first (bc0_step_first),
    .bc_step_lanes (bc0_step_lanes),
    .bc_step_comb  (bc0_step_comb),
    .bc_step_off   (bc0_step_off),
    .bc_step_shift (bc0_step_shift),
    .bc_step_gold  (bc0_step_gold),
    .bc_step_cos   (bc0_step_cos),
    .bc_step_sin   (bc0_step_sin),
    .bc_rd_valid   (bc0_rd_valid),
    .bc_rd_nprb    (bc0_rd_nprb),
    .bc_bist_valid (bc0_bist_valid),
    .bc_bist_op    (bc0_bist_op),
    .bc_bist_addr  (bc0_bist_addr),
    .bc_bist_data  (bc0_bist_data),
    .bc_bist_clear (bc0_bist_clear),
    .bc_bist_end   (bc0_bist_end),
    .st_credit     (st_credit[0]),
    .st_sym_done   (st_sym_done[0]),
    .st_err_short  (st_err_short[0]),
    .st_err_long   (st_err_long[0]),
    .st_rd_done    (st_rd_done[0]),
    .st_ready      (st_ready[0]),
    .st_idle       (st_idle[0]),
    .st_bist_fail  (st_bist_fail[11:0])
  );

  // Antenna 1
  wire                  bc1_active;
  wire                  bc1_desc_valid;
  wire [1:0]            bc1_desc_comb;
  wire [3:0]            bc1_desc_off;
  wire [7:0]            bc1_desc_nprb;
  wire                  bc1_step_valid;
  wire                  bc1_step_first;
  wire [LANES-1:0]      bc1_step_lanes;
  wire [1:0]            bc1_step_comb;
  wire [3:0]            bc1_step_off;
  wire [3:0]            bc1_step_shift;
  wire [2*LANES-1:0]    bc1_step_gold;
  wire [16*LANES-1:0]   bc1_step_cos;
  wire [16*LANES-1:0]   bc1_step_sin;
  wire                  bc1_rd_valid;
  wire [7:0]            bc1_rd_nprb;
  wire                  bc1_bist_valid;
  wire                  bc1_bist_op;
  wire [7:0]            bc1_bist_addr;
  wire                  bc1_bist_data;
  wire                  bc1_bist_clear;
  wire                  bc1_bist_end;

  bcast #(
    .LANES (LANES)
  ) u_bcast1 (
    .clk           (clk_root),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .active        (active[1]),
    .desc_valid    (desc_valid),
    .desc_comb     (desc_comb),
    .desc_off      (desc_off),
    .desc_nprb     (desc_nprb),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_lanes    (step_lanes),
    .step_comb     (step_comb),
    .step_off      (step_off),
    .step_shift    (step_shift),
    .step_gold     (step_gold),
    .step_cos      (step_cos),
    .step_sin      (step_sin),
    .rd_valid      (rd_valid),
    .rd_nprb       (rd_nprb),
    .bist_valid    (bist_valid),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_end      (bist_end),
    .bc_active     (bc1_active),
    .bc_desc_valid (bc1_desc_valid),
    .bc_desc_comb  (bc1_desc_comb),
    .bc_desc_off   (bc1_desc_off),
    .bc_desc_nprb  (bc1_desc_nprb),
    .bc_step_valid (bc1_step_valid),
    .bc_step_first (bc1_step_first),
    .bc_step_lanes (bc1_step_lanes),
    .bc_step_comb  (bc1_step_comb),
    .bc_step_off   (bc1_step_off),
    .bc_step_shift (bc1_step_shift),
    .bc_step_gold  (bc1_step_gold),
    .bc_step_cos   (bc1_step_cos),
    .bc_step_sin   (bc1_step_sin),
    .bc_rd_valid   (bc1_rd_valid),
    .bc_rd_nprb    (bc1_rd_nprb),
    .bc_bist_valid (bc1_bist_valid),
    .bc_bist_op    (bc1_bist_op),
    .bc_bist_addr  (bc1_bist_addr),
    .bc_bist_data  (bc1_bist_data),
    .bc_bist_clear (bc1_bist_clear),
    .bc_bist_end   (bc1_bist_end)
  );

  prs_antenna u_ant1 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_sync_n),
    .test_mode     (test_mode),
    .mbist_en      (mbist_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .tone_data     (tone1_data),
    .tone_valid    (tone1_valid),
    .tone_last     (tone1_last),
    .tone_first    (tone1_first),
    .tone_ready    (tone1_ready),
    .est_data      (est1_data),
    .est_valid     (est1_valid),
    .est_last      (est1_last),
    .est_ready     (est1_ready),
    .bc_active     (bc1_active),
    .bc_desc_valid (bc1_desc_valid),
    .bc_desc_comb  (bc1_desc_comb),
    .bc_desc_off   (bc1_desc_off),
    .bc_desc_nprb  (bc1_desc_nprb),
    .bc_step_valid (bc1_step_valid),
    .bc_step_first (bc1_step_first),
    .bc_step_lanes (bc1_step_lanes),
    .bc_step_comb  (bc1_step_comb),
    .bc_step_off   (bc1_step_off),
    .bc_step_shift (bc1_step_shift),
    .bc_step_gold  (bc1_step_gold),
    .bc_step_cos   (bc1_step_cos),
    .bc_step_sin   (bc1_step_sin),
    .bc_rd_valid   (bc1_rd_valid),
    .bc_rd_nprb    (bc1_rd_nprb),
    .bc_bist_valid (bc1_bist_valid),
    .bc_bist_op    (bc1_bist_op),
    .bc_bist_addr  (bc1_bist_addr),
    .bc_bist_data  (bc1_bist_data),
    .bc_bist_clear (bc1_bist_clear),
    .bc_bist_end   (bc1_bist_end),
    .st_credit     (st_credit[1]),
    .st_sym_done   (st_sym_done[1]),
    .st_err_short  (st_err_short[1]),
    .st_err_long   (st_err_long[1]),
    .st_rd_done    (st_rd_done[1]),
    .st_ready      (st_ready[1]),
    .st_idle       (st_idle[1]),
    .st_bist_fail  (st_bist_fail[23:12])
  );

  // Antenna 2
  wire                  bc2_active;
  wire                  bc2_desc_valid;
  wire [1:0]            bc2_desc_comb;
  wire [3:0]            bc2_desc_off;
  wire [7:0]            bc2_desc_nprb;
  wire                  bc2_step_valid;
  wire                  bc2_step_first;
  wire [LANES-1:0]      bc2_step_lanes;
  wire [1:0]            bc2_step_comb;
  wire [3:0]            bc2_step_off;
  wire [3:0]            bc2_step_shift;
  wire [2*LANES-1:0]    bc2_step_gold;
  wire [16*LANES-1:0]   bc2_step_cos;
  wire [16*LANES-1:0]   bc2_step_sin;
  wire                  bc2_rd_valid;
  wire [7:0]            bc2_rd_nprb;
  wire                  bc2_bist_valid;
  wire                  bc2_bist_op;
  wire [7:0]            bc2_bist_addr;
  wire                  bc2_bist_data;
  wire                  bc2_bist_clear;
  wire                  bc2_bist_end;

  bcast #(
    .LANES (LANES)
  ) u_bcast2 (
    .clk           (clk_root),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .active        (active[2]),
    .desc_valid    (desc_valid),
    .desc_comb     (desc_comb),
    .desc_off      (desc_off),
    .desc_nprb     (desc_nprb),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_lanes    (step_lanes),
    .step_comb     (step_comb),
    .step_off      (step_off),
    .step_shift    (step_shift),
    .step_gold     (step_gold),
    .step_cos      (step_cos),
    .step_sin      (step_sin),
    .rd_valid      (rd_valid),
    .rd_nprb       (rd_nprb),
    .bist_valid    (bist_valid),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_end      (bist_end),
    .bc_active     (bc2_active),
    .bc_desc_valid (bc2_desc_valid),
    .bc_desc_comb  (bc2_desc_comb),
    .bc_desc_off   (bc2_desc_off),
    .bc_desc_nprb  (bc2_desc_nprb),
    .bc_step_valid (bc2_step_valid),
    .bc_step_first (bc2_step_first),
    .bc_step_lanes (bc2_step_lanes),
    .bc_step_comb  (bc2_step_comb),
    .bc_step_off   (bc2_step_off),
    .bc_step_shift (bc2_step_shift),
    .bc_step_gold  (bc2_step_gold),
    .bc_step_cos   (bc2_step_cos),
    .bc_step_sin   (bc2_step_sin),
    .bc_rd_valid   (bc2_rd_valid),
    .bc_rd_nprb    (bc2_rd_nprb),
    .bc_bist_valid (bc2_bist_valid),
    .bc_bist_op    (bc2_bist_op),
    .bc_bist_addr  (bc2_bist_addr),
    .bc_bist_data  (bc2_bist_data),
    .bc_bist_clear (bc2_bist_clear),
    .bc_bist_end   (bc2_bist_end)
  );

  prs_antenna u_ant2 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_sync_n),
    .test_mode     (test_mode),
    .mbist_en      (mbist_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .tone_data     (tone2_data),
    .tone_valid    (tone2_valid),
    .tone_last     (tone2_last),
    .tone_first    (tone2_first),
    .tone_ready    (tone2_ready),
    .est_data      (est2_data),
    .est_valid     (est2_valid),
    .est_last      (est2_last),
    .est_ready     (est2_ready),
    .bc_active     (bc2_active),
    .bc_desc_valid (bc2_desc_valid),
    .bc_desc_comb  (bc2_desc_comb),
    .bc_desc_off   (bc2_desc_off),
    .bc_desc_nprb  (bc2_desc_nprb),
    .bc_step_valid (bc2_step_valid),
    .bc_step_first (bc2_step_first),
    .bc_step_lanes (bc2_step_lanes),
    .bc_step_comb  (bc2_step_comb),
    .bc_step_off   (bc2_step_off),
    .bc_step_shift (bc2_step_shift),
    .bc_step_gold  (bc2_step_gold),
    .bc_step_cos   (bc2_step_cos),
    .bc_step_sin   (bc2_step_sin),
    .bc_rd_valid   (bc2_rd_valid),
    .bc_rd_nprb    (bc2_rd_nprb),
    .bc_bist_valid (bc2_bist_valid),
    .bc_bist_op    (bc2_bist_op),
    .bc_bist_addr  (bc2_bist_addr),
    .bc_bist_data  (bc2_bist_data),
    .bc_bist_clear (bc2_bist_clear),
    .bc_bist_end   (bc2_bist_end),
    .st_credit     (st_credit[2]),
    .st_sym_done   (st_sym_done[2]),
    .st_err_short  (st_err_short[2]),
    .st_err_long   (st_err_long[2]),
    .st_rd_done    (st_rd_done[2]),
    .st_ready      (st_ready[2]),
    .st_idle       (st_idle[2]),
    .st_bist_fail  (st_bist_fail[35:24])
  );

  // Antenna 3
  wire                  bc3_active;
  wire                  bc3_desc_valid;
  wire [1:0]            bc3_desc_comb;
  wire [3:0]            bc3_desc_off;
  wire [7:0]            bc3_desc_nprb;
  wire                  bc3_step_valid;
  wire                  bc3_step_first;
  wire [LANES-1:0]      bc3_step_lanes;
  wire [1:0]            bc3_step_comb;
  wire [3:0]            bc3_step_off;
  wire [3:0]            bc3_step_shift;
  wire [2*LANES-1:0]    bc3_step_gold;
  wire [16*LANES-1:0]   bc3_step_cos;
  wire [16*LANES-1:0]   bc3_step_sin;
  wire                  bc3_rd_valid;
  wire [7:0]            bc3_rd_nprb;
  wire                  bc3_bist_valid;
  wire                  bc3_bist_op;
  wire [7:0]            bc3_bist_addr;
  wire                  bc3_bist_data;
  wire                  bc3_bist_clear;
  wire                  bc3_bist_end;

  bcast #(
    .LANES (LANES)
  ) u_bcast3 (
    .clk           (clk_root),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .active        (active[3]),
    .desc_valid    (desc_valid),
    .desc_comb     (desc_comb),
    .desc_off      (desc_off),
    .desc_nprb     (desc_nprb),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_lanes    (step_lanes),
    .step_comb     (step_comb),
    .step_off      (step_off),
    .step_shift    (step_shift),
    .step_gold     (step_gold),
    .step_cos      (step_cos),
    .step_sin      (step_sin),
    .rd_valid      (rd_valid),
    .rd_nprb       (rd_nprb),
    .bist_valid    (bist_valid),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_end      (bist_end),
    .bc_active     (bc3_active),
    .bc_desc_valid (bc3_desc_valid),
    .bc_desc_comb  (bc3_desc_comb),
    .bc_desc_off   (bc3_desc_off),
    .bc_desc_nprb  (bc3_desc_nprb),
    .bc_step_valid (bc3_step_valid),
    .bc_step_first (bc3_step_first),
    .bc_step_lanes (bc3_step_lanes),
    .bc_step_comb  (bc3_step_comb),
    .bc_step_off   (bc3_step_off),
    .bc_step_shift (bc3_step_shift),
    .bc_step_gold  (bc3_step_gold),
    .bc_step_cos   (bc3_step_cos),
    .bc_step_sin   (bc3_step_sin),
    .bc_rd_valid   (bc3_rd_valid),
    .bc_rd_nprb    (bc3_rd_nprb),
    .bc_bist_valid (bc3_bist_valid),
    .bc_bist_op    (bc3_bist_op),
    .bc_bist_addr  (bc3_bist_addr),
    .bc_bist_data  (bc3_bist_data),
    .bc_bist_clear (bc3_bist_clear),
    .bc_bist_end   (bc3_bist_end)
  );

  prs_antenna u_ant3 (
    .clk_core      (clk_root),
    .rst_core_n    (rst_core_sync_n),
    .test_mode     (test_mode),
    .mbist_en      (mbist_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .tone_data     (tone3_data),
    .tone_valid    (tone3_valid),
    .tone_last     (tone3_last),
    .tone_first    (tone3_first),
    .tone_ready    (tone3_ready),
    .est_data      (est3_data),
    .est_valid     (est3_valid),
    .est_last      (est3_last),
    .est_ready     (est3_ready),
    .bc_active     (bc3_active),
    .bc_desc_valid (bc3_desc_valid),
    .bc_desc_comb  (bc3_desc_comb),
    .bc_desc_off   (bc3_desc_off),
    .bc_desc_nprb  (bc3_desc_nprb),
    .bc_step_valid (bc3_step_valid),
    .bc_step_first (bc3_step_first),
    .bc_step_lanes (bc3_step_lanes),
    .bc_step_comb  (bc3_step_comb),
    .bc_step_off   (bc3_step_off),
    .bc_step_shift (bc3_step_shift),
    .bc_step_gold  (bc3_step_gold),
    .bc_step_cos   (bc3_step_cos),
    .bc_step_sin   (bc3_step_sin),
    .bc_rd_valid   (bc3_rd_valid),
    .bc_rd_nprb    (bc3_rd_nprb),
    .bc_bist_valid (bc3_bist_valid),
    .bc_bist_op    (bc3_bist_op),
    .bc_bist_addr  (bc3_bist_addr),
    .bc_bist_data  (bc3_bist_data),
    .bc_bist_clear (bc3_bist_clear),
    .bc_bist_end   (bc3_bist_end),
    .st_credit     (st_credit[3]),
    .st_sym_done   (st_sym_done[3]),
    .st_err_short  (st_err_short[3]),
    .st_err_long   (st_err_long[3]),
    .st_rd_done    (st_rd_done[3]),
    .st_ready      (st_ready[3]),
    .st_idle       (st_idle[3]),
    .st_bist_fail  (st_bist_fail[47:36])
  );

endmodule
