# Project checks beside sign-off

include tools/checks.mk

CHECKS := $(BUILD)/checks
SIGNOFF_RUNS := $(BUILD)/signoff
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 3600
CHECK_TIMER ?= sta -no_init -exit
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash -threads 1 -log
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
POWER_WINDOW_NS ?= 1500 2500
export CHECK_SIM CHECK_SIM_ACTIVITY
export CHECK_RESULTS := $(CHECKS)

# Inputs
# The checks read the final netlists and parasitics of the sign-off runs.
# With CHECK_INPUTS=placed they read netlists written from the placed
# layouts, and with CHECK_INPUTS=synth the synthesized netlists, both with no
# parasitics and no clock tree, which the checks say in their output.
CHECK_INPUTS ?= final
ifeq ($(CHECK_INPUTS),placed)
CHECK_NETLIST_prs_antenna ?= $(CHECKS)/placed/prs_antenna.v
CHECK_NETLIST_vaduz_prs ?= $(CHECKS)/placed/vaduz_prs.v
else ifeq ($(CHECK_INPUTS),synth)
CHECK_NETLIST_prs_antenna ?= $(BUILD)/prs_antenna/synth.v
CHECK_NETLIST_vaduz_prs ?= $(BUILD)/vaduz_prs/synth.v
endif
ifneq ($(filter placed synth,$(CHECK_INPUTS)),)
CHECK_PARASITICS_prs_antenna ?=
CHECK_PARASITICS_vaduz_prs ?=
CHECK_CLOCK_TREE ?= 0
else
CHECK_NETLIST_prs_antenna ?= $(SIGNOFF_RUNS)/prs_antenna/layout/final.v
CHECK_NETLIST_vaduz_prs ?= $(SIGNOFF_RUNS)/vaduz_prs/layout/final.v
CHECK_PARASITICS_prs_antenna ?= $(SIGNOFF_RUNS)/prs_antenna/parasitics
CHECK_PARASITICS_vaduz_prs ?= $(SIGNOFF_RUNS)/vaduz_prs/parasitics
CHECK_CLOCK_TREE ?= 1
endif
CHECK_NETLISTS := $(CHECK_NETLIST_prs_antenna) $(CHECK_NETLIST_vaduz_prs)
# Only the netlists written here are prerequisites, so that a check reports a
# missing netlist itself and never starts a flow step.
CHECK_BUILT_NETLISTS = $(filter $(CHECKS)/placed/%,$(CHECK_NETLISTS))
PLACED_DEF_prs_antenna ?= $(BUILD)/prs_antenna/2_place.def
PLACED_DEF_vaduz_prs ?= $(BUILD)/vaduz_prs/4_place.def
FLOORPLAN_DEF_prs_antenna ?= $(BUILD)/prs_antenna/1_floorplan.def
CHECK_PARTITION_LEF ?= $(BUILD)/prs_antenna/abstract/prs_antenna.lef
CHECK_REPORT_prs_antenna ?= $(SIGNOFF_RUNS)/prs_antenna/report.json
CHECK_REPORT_vaduz_prs ?= $(SIGNOFF_RUNS)/vaduz_prs/report.json

# Run every check, one at a time because each takes the thread budget
# With make -k a failed check does not stop the others.
CHECK_NAMES := flat_timing clock_tree vt_share gated_flops floorplan_targets ir_rule power_ratios reset_xcheck \
  sram_power
.PHONY: checks $(addprefix check-,$(CHECK_NAMES))
.NOTPARALLEL: checks
checks: $(addprefix check-,$(CHECK_NAMES))

# run_check NAME ARGUMENTS
define run_check
	@mkdir -p $(CHECKS)
	@echo "check: $(1) on $(CHECK_INPUTS) inputs"
	timeout $(CHECK_TIMEOUT) python3 scripts/checks/$(1).py $(2)
endef

LEVEL_ARGUMENTS = --partition-netlist $(CHECK_NETLIST_prs_antenna) --top-netlist $(CHECK_NETLIST_vaduz_prs)
TIMING_ARGUMENTS = $(LEVEL_ARGUMENTS) --clock-tree $(CHECK_CLOCK_TREE) --timer '$(CHECK_TIMER)' \
  --parallel $(CHECK_THREADS) --partition-parasitics '$(CHECK_PARASITICS_prs_antenna)' \
  --top-parasitics '$(CHECK_PARASITICS_vaduz_prs)'

# Write a netlist from each placed layout
# Nothing here depends on a file that the flow builds, so that a check never
# starts a layout step.
$(CHECKS)/placed/prs_antenna.v: $(PLACED_DEF_prs_antenna) scripts/checks/def_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_EXTRA_LEFS= \
	  $(CHECK_OPENROAD) $(CHECKS)/placed/prs_antenna.log scripts/checks/def_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CHECKS)/placed/prs_antenna.log; exit 1; }

$(CHECKS)/placed/vaduz_prs.v: $(PLACED_DEF_vaduz_prs) scripts/checks/def_netlist.tcl
	@test -f $(CHECK_PARTITION_LEF) || { echo "missing $(CHECK_PARTITION_LEF)"; exit 1; }
	@mkdir -p $(dir $@)
	CHECK_DEF=$< CHECK_NETLIST=$@ CHECK_EXTRA_LEFS=$(CHECK_PARTITION_LEF) \
	  $(CHECK_OPENROAD) $(CHECKS)/placed/vaduz_prs.log scripts/checks/def_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CHECKS)/placed/vaduz_prs.log; exit 1; }

# Copy the cell models for every threshold voltage
# The PDK ships RVT models only, and the other flavors behave alike.
$(CHECKS)/sim/cells.v:
	@mkdir -p $(dir $@)
	for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v || exit 1; \
	done > $@

# Flat timing and the clock tree
check-flat_timing: $(CHECK_BUILT_NETLISTS)
	$(call run_check,flat_timing,$(TIMING_ARGUMENTS) --out $(CHECKS)/flat_timing)

check-clock_tree: $(CHECK_BUILT_NETLISTS)
	$(call run_check,clock_tree,$(TIMING_ARGUMENTS) --out $(CHECKS)/clock_tree)

# Cell counts
check-vt_share: $(CHECK_BUILT_NETLISTS)
	$(call run_check,vt_share,$(LEVEL_ARGUMENTS))

check-gated_flops: $(CHECK_BUILT_NETLISTS)
	$(call run_check,gated_flops,$(LEVEL_ARGUMENTS))

# Floorplan targets on the placed layouts
check-floorplan_targets:
	$(call run_check,floorplan_targets,--partition-floorplan $(FLOORPLAN_DEF_prs_antenna) \
	  --partition-placed $(PLACED_DEF_prs_antenna) --top-placed $(PLACED_DEF_vaduz_prs) \
	  --partition-lef $(CHECK_PARTITION_LEF))

# IR drop of both levels together
# Each partition's cells and supply wiring are placed into the top, so that
# their current enters the top's grid over the partition's own straps. The
# power of each instance comes from the sign-off runs' power tables.
CHECK_TOP_DEF ?= $(BUILD)/vaduz_prs/final.def
CHECK_TOP_POWER ?= $(SIGNOFF_RUNS)/vaduz_prs/power/instances.tsv
IR_RULE_ARGUMENTS = --partition-def $(BUILD)/prs_antenna/final.def --top-def $(CHECK_TOP_DEF) \
  --partition-power $(SIGNOFF_RUNS)/prs_antenna/power/instances.tsv \
  --top-power $(CHECK_TOP_POWER) --config signoff/vaduz_prs.toml \
  --rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(TECH_LEF) --lefs '$(CELL_LEFS)' --solver '$(CHECK_IR_SOLVER)'
check-ir_rule:
	$(call run_check,ir_rule,$(IR_RULE_ARGUMENTS) --out $(CHECKS)/ir_rule)

# Simulated power and reset
check-power_ratios: $(CHECK_BUILT_NETLISTS) $(CHECKS)/sim/cells.v
	$(call run_check,power_ratios,$(TIMING_ARGUMENTS) --cell-models $(CHECKS)/sim/cells.v \
	  --window $(POWER_WINDOW_NS) --out $(CHECKS)/power_ratios)

check-reset_xcheck: $(CHECK_BUILT_NETLISTS) $(CHECKS)/sim/cells.v
	$(call run_check,reset_xcheck,$(LEVEL_ARGUMENTS) --cell-models $(CHECKS)/sim/cells.v \
	  --out $(CHECKS)/reset_xcheck)

# SRAM views for power, as the timer reads them
# sram_power_run MACRO LIBERTY
sram_power_run = SRAM_LIB=$(2) SRAM_CELL=$(1) SRAM_MW=$(SRAM_MW_$(1)) SRAM_DISABLED_MW=$(SRAM_DISABLED_MW) \
  SRAM_PERIOD_NS=$(SRAM_PERIOD_NS) SRAM_TOGGLE=$(SRAM_TOGGLE) $(CHECK_TIMER) scripts/checks/sram_power.tcl

# sram_power_check MACRO LIBERTY LOG
define sram_power_check
	@mkdir -p $(dir $(3))
	@$(call sram_power_run,$(1),$(2)) > $(3) 2>&1; status=$$?; grep "^check:" $(3); exit $$status

endef

check-sram_power: sram-libs
	@echo "check: sram_power on the views under $(BUILD)/macros"
	$(foreach macro,$(MACROS),$(call sram_power_check,$(macro),$(BUILD)/macros/$(macro).lib,$(CHECKS)/sram_power/$(macro).log))

# Bad inputs
# Each check runs once on a faulty copy of its input and must fail on it, for
# the reason given. The faulty netlists tie every clock gate open, keep the
# egress valid flop from ever leaving its start value, or stop the clock of
# one bank's data registers, and the faulty constraints add 30 ps to the setup
# and 32 ps to the hold uncertainty.
BAD := $(CHECKS)/bad_inputs
BAD_HOLD_FLOP ?= u_egress.est_valid$$_DFF_P_
BAD_LEVELS_open = --partition-netlist $(BAD)/open_gates/prs_antenna.v --top-netlist $(BAD)/open_gates/vaduz_prs.v
BAD_LEVELS_hold = --partition-netlist $(BAD)/held_valid/prs_antenna.v --top-netlist $(CHECK_NETLIST_vaduz_prs)
.PHONY: checks-bad $(addprefix bad-,gated_flops power_ratios reset_xcheck flat_timing flat_timing_clock)
.NOTPARALLEL: checks-bad
checks-bad: $(addprefix bad-,gated_flops power_ratios reset_xcheck flat_timing flat_timing_clock)

# expect_failure NAME PATTERN COMMAND
define expect_failure
	@mkdir -p $(BAD)
	@echo "bad input: $(1) must fail"
	@CHECK_RESULTS=$(BAD) $(3) > $(BAD)/$(1).log 2>&1; status=$$?; grep "^FAIL" $(BAD)/$(1).log | head -6; \
	  if [ $$status -eq 0 ]; then echo "bad input: $(1) passed"; exit 1; fi; \
	  grep -q -E '$(2)' $(BAD)/$(1).log || { echo "bad input: $(1) failed, but not on the fault"; exit 1; }; \
	  echo "bad input: $(1) failed as it must"
endef

$(BAD)/open_gates/%.v: FORCE
	python3 scripts/checks/bad_netlist.py $(CHECK_NETLIST_$*) --open-gates --out $@

$(BAD)/stopped_clock/prs_antenna.v: FORCE
	python3 scripts/checks/bad_netlist.py $(CHECK_NETLIST_prs_antenna) --stop-clock '^g_bank\[0\]\.u_bank\.u_data_gate\.' \
	  --out $@

$(BAD)/held_valid/prs_antenna.v: FORCE
	python3 scripts/checks/bad_netlist.py $(CHECK_NETLIST_prs_antenna) --hold-flop '$(BAD_HOLD_FLOP)' --out $@

$(BAD)/constraints/func.sdc: constraints/vaduz_prs/func.sdc
	@mkdir -p $(dir $@)
	sed -e 's/-setup 20 \[get_clocks clk_core\]/-setup 50 [get_clocks clk_core]/' \
	  -e 's/-hold 8 \[get_clocks clk_core\]/-hold 40 [get_clocks clk_core]/' $< > $@
	grep -q -- "-hold 40" $@

bad-gated_flops: $(BAD)/open_gates/prs_antenna.v $(BAD)/open_gates/vaduz_prs.v
	$(call expect_failure,gated_flops,^FAIL prs_antenna alone: 0\.00%,\
	  timeout $(CHECK_TIMEOUT) python3 scripts/checks/gated_flops.py $(BAD_LEVELS_open))

bad-power_ratios: $(BAD)/open_gates/prs_antenna.v $(BAD)/open_gates/vaduz_prs.v $(CHECKS)/sim/cells.v
	$(call expect_failure,power_ratios,^FAIL idle: ,\
	  timeout $(CHECK_TIMEOUT) python3 scripts/checks/power_ratios.py $(BAD_LEVELS_open) --clock-tree $(CHECK_CLOCK_TREE) \
	  --timer '$(CHECK_TIMER)' --parallel $(CHECK_THREADS) --partition-parasitics '$(CHECK_PARASITICS_prs_antenna)' \
	  --top-parasitics '$(CHECK_PARASITICS_vaduz_prs)' --cell-models $(CHECKS)/sim/cells.v --window $(POWER_WINDOW_NS) \
	  --out $(BAD)/power_ratios)

bad-reset_xcheck: $(BAD)/held_valid/prs_antenna.v $(CHECKS)/sim/cells.v
	$(call expect_failure,reset_xcheck,^FAIL no control output unknown,\
	  timeout $(CHECK_TIMEOUT) python3 scripts/checks/reset_xcheck.py $(BAD_LEVELS_hold) \
	  --cell-models $(CHECKS)/sim/cells.v --out $(BAD)/reset_xcheck)

bad-flat_timing: $(BAD)/constraints/func.sdc
	$(call expect_failure,flat_timing,^FAIL func (SS|FF): (setup|hold) WNS -,\
	  timeout $(CHECK_TIMEOUT) python3 scripts/checks/flat_timing.py $(TIMING_ARGUMENTS) --modes func \
	  --sdc-folder $(BAD)/constraints --out $(BAD)/flat_timing)

bad-flat_timing_clock: $(BAD)/stopped_clock/prs_antenna.v
	$(call expect_failure,flat_timing_clock,^FAIL func SS: a clock edge reaches every register,\
	  timeout $(CHECK_TIMEOUT) python3 scripts/checks/flat_timing.py --partition-netlist $(BAD)/stopped_clock/prs_antenna.v \
	  --top-netlist $(CHECK_NETLIST_vaduz_prs) --clock-tree $(CHECK_CLOCK_TREE) --timer '$(CHECK_TIMER)' \
	  --partition-parasitics '$(CHECK_PARASITICS_prs_antenna)' --top-parasitics '$(CHECK_PARASITICS_vaduz_prs)' \
	  --modes func --corners SS --out $(BAD)/flat_timing_clock)
