// Simulation model of fakeram_256x128

module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]   wd_in,
  output reg  [127:0]   rd_out
);

  reg [127:0]   mem [0:255];
  reg           fault;
  string        path;
  string        pattern;
  integer       i;

  function automatic bit has_text(input string text, input string part);
    integer k;
    has_text = 1'b0;
    if (part.len() > 0) begin
      for (k = 0; k + part.len() <= text.len(); k = k + 1) begin
        if (text.substr(k, k + part.len() - 1) == part) begin
          has_text = 1'b1;
        end
      end
    end
  endfunction

  // Arm the stuck-at fault on instances named by a plusarg
  initial begin
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault_a=%s", pattern) && has_text(path, pattern)) begin
      fault = 1'b1;
    end
    if ($value$plusargs("sram_fault_b=%s", pattern) && has_text(path, pattern)) begin
      fault = 1'b1;
    end
    if ($value$plusargs("sram_fault_c=%s", pattern) && has_text(path, pattern)) begin
      fault = 1'b1;
    end
    if (fault) begin
      $display("%m: data bit 3 of word 5 stuck at 1");
    end
  end

  // Read data is valid for one cycle after a read and unknown otherwise
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
        if (fault && addr_in == 8'd5) begin
          rd_out[3] <= 1'b1;
        end
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
