{
 "top": "prs_antenna",
 "files": [
  "rtl/common/clk_gate.v",
  "rtl/antenna/antenna_fifo.v",
  "rtl/antenna/ingress.v",
  "rtl/antenna/lane.v",
  "rtl/antenna/step_addr.v",
  "rtl/antenna/wr_xbar.v",
  "rtl/antenna/rf_128x64.v",
  "rtl/antenna/bank.v",
  "rtl/antenna/rd_stage.v",
  "rtl/antenna/rd_xbar.v",
  "rtl/antenna/egress.v",
  "rtl/antenna/mbist_cmp.v",
  "rtl/antenna/prs_antenna.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.709,
   "target_ns": 0.709
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "vaduz_prs_tb",
  "files": [
   "rtl/common/test_gate.v",
   "rtl/common/reset_sync.v",
   "rtl/common/sync_bit.v",
   "rtl/top/sine_table.v",
   "rtl/top/gold_gen.v",
   "rtl/top/phase_gen.v",
   "rtl/top/bcast.v",
   "rtl/top/occasion_sched.v",
   "rtl/top/reg_port.v",
   "rtl/top/mbist_ctrl.v",
   "rtl/top/cfg_ram.v",
   "rtl/top/rec_ram.v",
   "rtl/top/vaduz_prs.v",
   "tb/vaduz_prs_protocol.sv",
   "tb/vaduz_prs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_ant0",
  "plusargs": [
   "+test=workload",
   "+test=partial",
   "+test=idle",
   "+test=combs",
   "+test=stalls +seed=7",
   "+test=framing,handover",
   "+test=muted,saturation",
   "+test=resets +seed=3",
   "+test=regs +seed=5",
   "+test=bist",
   "+test=bist +sram_fault_a=u_ant1.*g_bank[4] +sram_fault_b=u_cfg_ram +sram_fault_c=u_ant3",
   "+test=bist +sram_fault_a=u_ant2.*g_bank[11] +sram_fault_b=u_ant0.*g_bank[5] +sram_fault_c=u_rec_ram"
  ]
 },
 "spec": "doc/partition.rst",
 "model": "model/prs_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prs_antenna/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_resource_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Parallelizing Online Error Detection in Many-core Microprocessor Architectures"
  ]
 }
}
