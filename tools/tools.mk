# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: $(SYNTH_RUN) TOP FILE_LIST SDC OUT_DIR
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Print the cells, area and slack of a synthesis log
SYNTH_SUMMARY = grep -h "FLOW-04[0-2]"

# Layout: $(PNR_RUN) LOG SCRIPT
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log

# Layout settings that only this layout tool knows
PNR_HOOK = tools/pnr_settings.tcl

# Versions for the stamps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version)

# Testbench in the four-state simulator, for scripts/bench_runs.py. The clock
# gate's cell model comes from the kit; the plusargs of a run follow.
BENCH_SIM = $(SIM_TOOL) sim {defines} -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(addprefix rtl/macros/,$(addsuffix .v,$(MACROS))) -f $(RTL_TOP) $(shell cat tb/files.f) --top vaduz_prs_tb
BENCH_DEFINE = +define+
