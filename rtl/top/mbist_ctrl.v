// Memory BIST controller

module mbist_ctrl (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          mbist_en,
  input  wire          run,
  input  wire          start,
  input  wire          ready_all,
  input  wire [47:0]   st_bist_fail,

  output wire          bist_valid,
  output wire          bist_op,
  output wire [7:0]    bist_addr,
  output wire          bist_data,
  output wire          bist_clear,
  output wire          bist_end,

  input  wire [127:0]  cfg_rdata,
  input  wire [63:0]   rec_rdata,

  output wire          running,
  output wire          done,
  output wire [3:0]    part_fail,
  output wire          cfg_fail,
  output wire          rec_fail,
  output wire [47:0]   banks
);

  localparam [2:0] M_IDLE   = 3'd0;
  localparam [2:0] M_CLEAR  = 3'd1;
  localparam [2:0] M_MARCH  = 3'd2;
  localparam [2:0] M_FLUSH  = 3'd3;
  localparam [2:0] M_END    = 3'd4;
  localparam [2:0] M_SETTLE = 3'd5;
  localparam [2:0] M_READY  = 3'd6;

  reg [2:0]  state;
  reg [2:0]  element;
  reg [7:0]  address;
  reg        second;
  reg [3:0]  wait_count;
  reg        done_q;
  reg        op_valid;
  reg        op_read;
  reg [7:0]  op_addr;
  reg        op_data;
  reg        clear_q;
  reg        end_q;
  reg        check_valid;
  reg        check_data;
  reg        cfg_fail_q;
  reg        rec_fail_q;
  reg [47:0] bank_fail_q;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  wire two_ops = (element != 3'd0) & (element != 3'd5);
  wire down = (element == 3'd3) | (element == 3'd4);
  wire cur_read = two_ops ? ~second : (element == 3'd5);
  wire cur_data = two_ops & (second ^ ~element[0]);
  wire last_address = down ? (address == 8'd0) : (address == 8'd255);
  wire next_down = (element == 3'd2) | (element == 3'd3);
  wire march_last = (element == 3'd5) & last_address;

  wire begin_test = start & mbist_en & ~run & (state == M_IDLE);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= M_IDLE;
      wait_count <= 4'd0;
    end else begin
      case (state)
        M_IDLE: begin
          if (begin_test) begin
            state <= M_CLEAR;
          end
        end
        M_CLEAR: state <= M_MARCH;
        M_MARCH: begin
          if (march_last) begin
            state <= M_FLUSH;
            wait_count <= 4'd7;
          end
        end
        M_FLUSH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= M_END;
          end
        end
        M_END: begin
          state <= M_SETTLE;
          wait_count <= 4'd15;
        end
        M_SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= M_READY;
          end
        end
        M_READY: begin
          if (ready_all) begin
            state <= M_IDLE;
          end
        end
        default: state <= M_IDLE;
      endcase
    end
  end

  // Walk elements, addresses and the operations at each address
  always @(posedge clk) begin
    if (state == M_CLEAR) begin
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (state == M_MARCH) begin
      if (two_ops & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= next_down ? 8'd255 : 8'd0;
        end else begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // Launch each operation once, to the partitions and to both SRAMs
  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      clear_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      op_valid <= (state == M_MARCH);
      clear_q <= (state == M_CLEAR);
      end_q <= (state == M_END);
    end
  end

  always @(posedge clk) begin
    if (state == M_MARCH) begin
      op_read <= cur_read;
      op_addr <= address;
      op_data <= cur_data;
    end
  end

  // Compare read data a cycle after the access
  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= op_valid & op_read;
    end
  end

  always @(posedge clk) begin
    if (op_valid) begin
      check_data <= op_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_fail_q <= 1'b0;
      rec_fail_q <= 1'b0;
    end else if (begin_test) begin
      cfg_fail_q <= 1'b0;
      rec_fail_q <= 1'b0;
    end else if (check_valid) begin
      cfg_fail_q <= cfg_fail_q | (cfg_rdata != {128{check_data}});
      rec_fail_q <= rec_fail_q | (rec_rdata != {64{check_data}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (begin_test) begin
      done_q <= 1'b0;
    end else if ((state == M_READY) & ready_all) begin
      done_q <= 1'b1;
    end
  end

  // Partition fail flags
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_fail_q <= 48'd0;
    end else begin
      bank_fail_q <= st_bist_fail;
    end
  end

  assign bist_valid = op_valid;
  assign bist_op = op_read;
  assign bist_addr = op_addr;
  assign bist_data = op_data;
  assign bist_clear = clear_q;
  assign bist_end = end_q;
  assign running = (state != M_IDLE);
  assign done = done_q;
  assign part_fail = {|bank_fail_q[47:36], |bank_fail_q[35:24], |bank_fail_q[23:12], |bank_fail_q[11:0]};
  assign cfg_fail = cfg_fail_q;
  assign rec_fail = rec_fail_q;
  assign banks = bank_fail_q;

endmodule
