rtl/common/reset_sync.v
rtl/common/sync_bit.v
rtl/common/clk_gate.v
rtl/top/sine_table.v
rtl/top/gold_gen.v
rtl/top/phase_gen.v
rtl/top/bcast.v
rtl/top/occasion_sched.v
rtl/top/reg_port.v
rtl/top/mbist_ctrl.v
rtl/top/cfg_ram.v
rtl/top/rec_ram.v
rtl/top/vaduz_prs.v
