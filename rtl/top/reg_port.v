// Register port

module reg_port (
  input  wire         clk_reg,
  input  wire         rst_reg_n,
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         rst_handshake_n,
  input  wire         test_mode,

  input  wire         reg_req,
  input  wire         reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  output wire         run,
  output wire [3:0]   ant_en,
  output wire [7:0]   num_res,
  output wire         bist_start,
  output wire         pending,

  input  wire         busy,
  input  wire         ready,
  input  wire         walk_end,
  input  wire [31:0]  occ_count,
  input  wire [7:0]   rec_ptr,
  input  wire [7:0]   err_set,
  input  wire         bist_done,
  input  wire         bist_running,
  input  wire [3:0]   bist_part_fail,
  input  wire         bist_cfg_fail,
  input  wire         bist_rec_fail,
  input  wire [47:0]  bist_banks,

  output wire         cfg_start,
  output wire         cfg_write,
  output wire [7:0]   cfg_entry,
  output wire [1:0]   cfg_word,
  output wire [31:0]  cfg_wdata,
  input  wire         cfg_done,
  input  wire [31:0]  cfg_rdata,

  output wire         rec_start,
  output wire [7:0]   rec_entry,
  output wire         rec_word,
  input  wire         rec_done,
  input  wire [31:0]  rec_rdata
);

  localparam [2:0] H_IDLE   = 3'd0;
  localparam [2:0] H_LAUNCH = 3'd1;
  localparam [2:0] H_WAIT   = 3'd2;
  localparam [2:0] H_ACK    = 3'd3;
  localparam [2:0] H_DRAIN  = 3'd4;

  localparam [1:0] C_IDLE = 2'd0;
  localparam [1:0] C_BUSY = 2'd1;
  localparam [1:0] C_ACK  = 2'd2;

  localparam [31:0] ID_VALUE = 32'h5052_5302;

  // Host side on clk_reg
  reg         req_q;
  reg [2:0]   host_state;
  reg [2:0]   host_next;
  reg         xreq;
  reg         ack_q;
  reg         host_we;
  reg [13:0]  host_addr;
  reg [31:0]  host_wdata;
  reg [31:0]  rdata_q;
  wire        xack_sync;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always @(*) begin
    host_next = host_state;
    case (host_state)
      H_IDLE: begin
        if (req_q) begin
          host_next = H_LAUNCH;
        end
      end
      H_LAUNCH: host_next = H_WAIT;
      H_WAIT: begin
        if (xack_sync) begin
          host_next = H_ACK;
        end
      end
      H_ACK: begin
        if (!req_q) begin
          host_next = H_DRAIN;
        end
      end
      H_DRAIN: begin
        if (!xack_sync) begin
          host_next = H_IDLE;
        end
      end
      default: host_next = H_IDLE;
    endcase
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      host_state <= H_IDLE;
      xreq <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      host_state <= host_next;
      xreq <= (host_next == H_WAIT);
      ack_q <= (host_next == H_ACK);
    end
  end

  // Hold the request a cycle before raising xreq
  wire host_capture = (host_state == H_IDLE) & req_q;
  wire clk_host_request;

  clk_gate u_gate_request (
    .clk         (clk_reg),
    .enable      (host_capture),
    .test_enable (test_mode),
    .gated_clk   (clk_host_request)
  );

  always @(posedge clk_host_request) begin
    host_we <= reg_we;
    host_addr <= reg_addr[15:2];
    host_wdata <= reg_wdata;
  end

  // Take the read data once the core has acknowledged
  wire host_return = ((host_state == H_WAIT) & xack_sync) | ~rst_reg_n;
  wire clk_host_return;
  wire [31:0] core_rdata;

  clk_gate u_gate_return (
    .clk         (clk_reg),
    .enable      (host_return),
    .test_enable (test_mode),
    .gated_clk   (clk_host_return)
  );

  always @(posedge clk_host_return) begin
    if (!rst_reg_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // Core side handshake, reset only by the register-port reset
  wire       xreq_sync;
  reg  [1:0] core_state;
  reg        xack;
  reg [31:0] rdata_hold;
  wire       access_done;

  sync_bit u_sync_xreq (
    .clk (clk_core),
    .d   (xreq),
    .q   (xreq_sync)
  );

  sync_bit u_sync_xack (
    .clk (clk_reg),
    .d   (xack),
    .q   (xack_sync)
  );

  always @(posedge clk_core) begin
    if (!rst_handshake_n) begin
      core_state <= C_IDLE;
      xack <= 1'b0;
    end else begin
      case (core_state)
        C_IDLE: begin
          if (xreq_sync) begin
            core_state <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (access_done) begin
            core_state <= C_ACK;
            xack <= 1'b1;
          end
        end
        C_ACK: begin
          if (!xreq_sync) begin
            core_state <= C_IDLE;
            xack <= 1'b0;
          end
        end
        default: core_state <= C_IDLE;
      endcase
    end
  end

  // Register decode
  wire [13:0] word_addr = host_addr;
  wire is_id          = (word_addr == 14'h0000);
  wire is_ctrl        = (word_addr == 14'h0001);
  wire is_num_res     = (word_addr == 14'h0002);
  wire is_status      = (word_addr == 14'h0003);
  wire is_occ_count   = (word_addr == 14'h0004);
  wire is_rec_ptr     = (word_addr == 14'h0005);
  wire is_err         = (word_addr == 14'h0006);
  wire is_occ_stop    = (word_addr == 14'h0007);
  wire is_bist_ctrl   = (word_addr == 14'h0008);
  wire is_bist_status = (word_addr == 14'h0009);
  wire is_bist_bank   = (word_addr[13:4] == 10'd0) & (word_addr[3:0] >= 4'hA) & (word_addr[3:0] <= 4'hD);
  wire is_cfg         = (word_addr[13:10] == 4'h1);
  wire is_rec         = (word_addr[13:9] == 5'b00100);
  wire ram_access     = (is_cfg | is_rec) & ~bist_running;

  // Core access engine, reset with the core
  reg inflight;
  wire start = (core_state == C_BUSY) & ~inflight & rst_core_n;
  wire start_simple = start & ~ram_access;
  wire start_ram = start & ram_access;
  wire ram_done = inflight & ((is_cfg & cfg_done) | (is_rec & rec_done));

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      inflight <= 1'b0;
    end else if (start_ram) begin
      inflight <= 1'b1;
    end else if (ram_done) begin
      inflight <= 1'b0;
    end
  end

  assign access_done = start_simple | ram_done;
  assign pending = (core_state == C_BUSY);

  assign cfg_start = start_ram & is_cfg;
  assign cfg_write = host_we;
  assign cfg_entry = {word_addr[9:3], word_addr[2]};
  assign cfg_word = word_addr[1:0];
  assign cfg_wdata = host_wdata;
  assign rec_start = start_ram & is_rec;
  assign rec_entry = word_addr[8:1];
  assign rec_word = word_addr[0];

  // Control registers
  wire write_simple = start_simple & host_we;
  reg        run_q;
  reg [3:0]  ant_en_q;
  reg [7:0]  num_res_q;
  reg [7:0]  err_q;
  reg [15:0] stop_count;
  reg        stop_hit;

  // Decode the occasion stop
  wire stop_write = write_simple & is_occ_stop;
  wire stop_upper = |stop_count[15:1];
  wire stop_armed = stop_upper | stop_count[0];
  wire stop_last = ~stop_upper & stop_count[0];
  wire stop_expire = walk_end & stop_last & ~stop_write;

  // The expiry clears run even when a CTRL write meets it
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      run_q <= 1'b0;
    end else if (stop_expire) begin
      run_q <= 1'b0;
    end else if (write_simple & is_ctrl) begin
      run_q <= host_wdata[0];
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ant_en_q <= 4'd0;
    end else if (write_simple & is_ctrl) begin
      ant_en_q <= host_wdata[7:4];
    end
  end

  // Clock the count from the ungated clock through a gate of its own. Behind
  // the root gate, a write to an idle block would come one edge before that
  // gate opens and be lost.
  wire stop_enable = ~rst_core_n | stop_write | (walk_end & stop_armed);
  wire clk_stop;

  clk_gate u_gate_stop (
    .clk         (clk_core),
    .enable      (stop_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_stop)
  );

  // Load on a write, else count down at a walk end
  // The gate enable alone selects the walk end, so the count has no hold path.
  // stop_hit needs no feedback either: the gate stays closed from the expiry
  // until the next write, because the count is 0.
  always @(posedge clk_stop) begin
    if (!rst_core_n) begin
      stop_count <= 16'd0;
      stop_hit <= 1'b0;
    end else if (stop_write) begin
      stop_count <= host_wdata[15:0];
      stop_hit <= 1'b0;
    end else begin
      stop_count <= stop_count - 16'd1;
      stop_hit <= stop_last;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      num_res_q <= 8'd0;
    end else if (write_simple & is_num_res) begin
      num_res_q <= host_wdata[7:0];
    end
  end

  // A flag raised in the cycle of its clear stays set
  wire [7:0] err_clear = (write_simple & is_err) ? host_wdata[7:0] : 8'd0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      err_q <= 8'd0;
    end else begin
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

  assign bist_start = write_simple & is_bist_ctrl & host_wdata[0];

  // Read data
  wire bist_fail = (|bist_part_fail) | bist_cfg_fail | bist_rec_fail;
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value = {24'd0, ant_en_q, 3'd0, run_q};
    end
    if (is_num_res) begin
      read_value = {24'd0, num_res_q};
    end
    if (is_status) begin
      read_value = {27'd0, stop_hit, bist_fail, bist_done, ready, busy};
    end
    if (is_occ_count) begin
      read_value = occ_count;
    end
    if (is_rec_ptr) begin
      read_value = {24'd0, rec_ptr};
    end
    if (is_err) begin
      read_value = {24'd0, err_q};
    end
    if (is_occ_stop) begin
      read_value = {16'd0, stop_count};
    end
    if (is_bist_status) begin
      read_value = {24'd0, bist_rec_fail, bist_cfg_fail, bist_part_fail, bist_running, bist_done};
    end
    if (is_bist_bank) begin
      case (word_addr[3:0])
        4'hA: read_value = {20'd0, bist_banks[11:0]};
        4'hB: read_value = {20'd0, bist_banks[23:12]};
        4'hC: read_value = {20'd0, bist_banks[35:24]};
        default: read_value = {20'd0, bist_banks[47:36]};
      endcase
    end
    if (ram_done & is_cfg) begin
      read_value = cfg_rdata;
    end
    if (ram_done & is_rec) begin
      read_value = rec_rdata;
    end
  end

  // Keep read data with the acknowledge, whatever the core reset does
  wire hold_capture = (core_state == C_BUSY) & access_done;
  wire clk_hold;

  clk_gate u_gate_hold (
    .clk         (clk_core),
    .enable      (hold_capture),
    .test_enable (test_mode),
    .gated_clk   (clk_hold)
  );

  always @(posedge clk_hold) begin
    if (host_we) begin
      rdata_hold <= 32'd0;
    end else begin
      rdata_hold <= read_value;
    end
  end

  assign core_rdata = rdata_hold;
  assign run = run_q;
  assign ant_en = ant_en_q;
  assign num_res = num_res_q;

endmodule
