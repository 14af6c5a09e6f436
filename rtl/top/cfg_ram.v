// Resource configuration SRAM

module cfg_ram (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  input  wire          sched_read,
  input  wire [7:0]    sched_addr,
  output wire [127:0]  sched_data,

  input  wire          reg_start,
  input  wire          reg_write,
  input  wire [7:0]    reg_entry,
  input  wire [1:0]    reg_word,
  input  wire [31:0]   reg_wdata,
  output wire          reg_done,
  output wire [31:0]   reg_rdata,

  input  wire          bist_mode,
  input  wire          bist_ce,
  input  wire          bist_we,
  input  wire [7:0]    bist_addr,
  input  wire          bist_data,
  output wire [127:0]  bist_rdata
);

  reg  reg_pending;
  reg  reg_reading;
  wire [127:0] ram_rdata;

  // The scheduler's read wins; a write whose read was overtaken starts again
  wire issue_read = reg_pending & ~reg_reading & ~sched_read & ~bist_mode;
  wire issue_write = reg_reading & reg_write & ~sched_read;
  wire finish = reg_reading & (~reg_write | ~sched_read);

  always @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_reading <= 1'b0;
    end else begin
      if (reg_start) begin
        reg_pending <= 1'b1;
      end else if (finish) begin
        reg_pending <= 1'b0;
      end
      reg_reading <= issue_read;
    end
  end

  // Replace one 32-bit word of the entry just read
  reg [127:0] merged;
  always @(*) begin
    merged = ram_rdata;
    case (reg_word)
      2'd0: merged[31:0] = reg_wdata;
      2'd1: merged[63:32] = reg_wdata;
      2'd2: merged[95:64] = reg_wdata;
      default: merged[127:96] = reg_wdata;
    endcase
  end

  reg [31:0] word_out;
  always @(*) begin
    case (reg_word)
      2'd0: word_out = ram_rdata[31:0];
      2'd1: word_out = ram_rdata[63:32];
      2'd2: word_out = ram_rdata[95:64];
      default: word_out = ram_rdata[127:96];
    endcase
  end

  // Macro pins
  wire         ram_ce = bist_mode ? bist_ce : (sched_read | issue_read | issue_write);
  wire         ram_we = bist_mode ? bist_we : issue_write;
  wire [7:0]   ram_addr = bist_mode ? bist_addr : (sched_read ? sched_addr : reg_entry);
  wire [127:0] ram_wdata = bist_mode ? {128{bist_data}} : merged;
  wire         ram_clk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign sched_data = ram_rdata;
  assign bist_rdata = ram_rdata;
  assign reg_done = finish;
  assign reg_rdata = reg_write ? 32'd0 : word_out;

endmodule
