// Occasion stop edit of the released top

module occ_stop_eco (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        rst_n,
  input  wire [13:0] host_addr_n,
  input  wire [15:0] host_wdata_n,
  input  wire        host_we_n,
  input  wire [1:0]  core_state_n,
  input  wire        inflight_n,
  input  wire [3:0]  sched_state_n,
  input  wire [1:0]  retire_n,
  input  wire        run_next,
  input  wire [15:0] read_next,
  output wire        run_next_eco,
  output wire [15:0] read_next_eco,
  output wire [15:0] read_term_n
);

  // The released registers drive their inverted outputs
  wire [13:0] host_addr = ~host_addr_n;
  wire [15:0] host_wdata = ~host_wdata_n;
  wire        host_we = ~host_we_n;
  wire [1:0]  core_state = ~core_state_n;
  wire        inflight = ~inflight_n;
  wire [3:0]  sched_state = ~sched_state_n;
  wire [1:0]  retire = ~retire_n;

  // Decode the accesses
  // A word below 0x8 is never an SRAM access, so the write needs no RAM term.
  wire is_id       = (host_addr == 14'h0000);
  wire is_status   = (host_addr == 14'h0003);
  wire is_occ_stop = (host_addr == 14'h0007);
  wire start       = (core_state == 2'd1) & ~inflight & rst_n;
  wire stop_write  = start & host_we & is_occ_stop;
  wire read        = ~host_we;

  // Find the end of an occasion walk
  wire walk_end = (sched_state == 4'd12) & (retire == 2'd0);

  // Count down at each walk end
  reg  [15:0] stop_count;
  reg         stop_hit;
  wire        stop_upper = |stop_count[15:1];
  wire        stop_armed = stop_upper | stop_count[0];
  wire        stop_last = ~stop_upper & stop_count[0];
  wire        stop_expire = walk_end & stop_last & ~stop_write;
  wire        stop_enable = ~rst_n | stop_write | (walk_end & stop_armed);
  wire        clk_stop;

  clk_gate u_gate_stop (
    .clk         (clk),
    .enable      (stop_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_stop)
  );

  always @(posedge clk_stop) begin
    if (!rst_n) begin
      stop_count <= 16'd0;
      stop_hit <= 1'b0;
    end else if (stop_write) begin
      stop_count <= host_wdata;
      stop_hit <= 1'b0;
    end else begin
      stop_count <= stop_count - 16'd1;
      stop_hit <= stop_last;
    end
  end

  // Clear run at the expiry, ahead of a CTRL write
  assign run_next_eco = run_next & ~stop_expire;

  // Add OCC_STOP, STATUS.stop_hit and ID revision 2 to the read data
  // Every term is 0 on a write, as the released read data is.
  wire [15:0] stop_read = {16{read & is_occ_stop}} & stop_count;
  wire        id_read = read & is_id;

  wire [15:0] read_term = stop_read | {11'd0, read & is_status & stop_hit, 4'd0};

  assign read_next_eco[0] = (read_next[0] & ~id_read) | read_term[0];
  assign read_next_eco[1] = read_next[1] | id_read | read_term[1];
  assign read_next_eco[15:2] = read_next[15:2] | read_term[15:2];

  // Give the terms inverted as well
  // Where the released read data of bits 2 to 15 ends in an inverter, the
  // term enters at that inverter's input through a NAND gate in its place.
  assign read_term_n = ~read_term;

endmodule
