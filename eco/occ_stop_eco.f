rtl/common/clk_gate.v
eco/occ_stop_eco.v
