// Port protocol assertions

module vaduz_prs_protocol (
  input logic clk_core,
  input logic clk_reg,
  input logic core_check,
  input logic reg_check,
  input logic [3:0][255:0] est_data,
  input logic [3:0] est_valid,
  input logic [3:0] est_last,
  input logic [3:0] est_ready,
  input logic reg_req,
  input logic reg_ack,
  input logic [31:0] reg_rdata
);

  // Estimate held with stable data until taken
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    property estimate_held;
      @(posedge clk_core) disable iff (!core_check)
        est_valid[a] && !est_ready[a] |=> est_valid[a] && $stable(est_data[a]) && $stable(est_last[a]);
    endproperty
    assert property (estimate_held)
      else $error("est%0d beat dropped or changed before it was taken", a);
  end

  // Acknowledge rises only for a request and holds its data
  property ack_needs_request;
    @(posedge clk_reg) disable iff (!reg_check) $rose(reg_ack) |-> reg_req;
  endproperty
  assert property (ack_needs_request)
    else $error("reg_ack rose without reg_req");

  property ack_data_stable;
    @(posedge clk_reg) disable iff (!reg_check) reg_ack && $past(reg_ack) |-> $stable(reg_rdata);
  endproperty
  assert property (ack_data_stable)
    else $error("reg_rdata changed while reg_ack was 1");

  property ack_held_with_request;
    @(posedge clk_reg) disable iff (!reg_check) reg_ack && reg_req |=> reg_ack || !reg_req;
  endproperty
  assert property (ack_held_with_request)
    else $error("reg_ack fell while reg_req was held");

endmodule
