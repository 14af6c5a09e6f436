// Measurement record SRAM

module rec_ram (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  input  wire          sched_write,
  input  wire [7:0]    sched_addr,
  input  wire [63:0]   sched_wdata,

  input  wire          reg_start,
  input  wire [7:0]    reg_entry,
  input  wire          reg_word,
  output wire          reg_done,
  output wire [31:0]   reg_rdata,

  input  wire          bist_mode,
  input  wire          bist_ce,
  input  wire          bist_we,
  input  wire [7:0]    bist_addr,
  input  wire          bist_data,
  output wire [63:0]   bist_rdata
);

  reg  reg_pending;
  reg  reg_reading;
  wire [63:0] ram_rdata;

  // Record writes from the scheduler win
  wire issue_read = reg_pending & ~reg_reading & ~sched_write & ~bist_mode;

  always @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_reading <= 1'b0;
    end else begin
      if (reg_start) begin
        reg_pending <= 1'b1;
      end else if (reg_reading) begin
        reg_pending <= 1'b0;
      end
      reg_reading <= issue_read;
    end
  end

  // Macro pins
  wire        ram_ce = bist_mode ? bist_ce : (sched_write | issue_read);
  wire        ram_we = bist_mode ? bist_we : sched_write;
  wire [7:0]  ram_addr = bist_mode ? bist_addr : (sched_write ? sched_addr : reg_entry);
  wire [63:0] ram_wdata = bist_mode ? {64{bist_data}} : sched_wdata;
  wire        ram_clk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign bist_rdata = ram_rdata;
  assign reg_done = reg_reading;
  assign reg_rdata = reg_word ? ram_rdata[63:32] : ram_rdata[31:0];

endmodule
