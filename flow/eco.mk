# Release 1.1: occasion stop ECO on the routed top of release 1.0.1

ECO := $(BUILD)/vaduz_prs_eco
ECO_TREE := $(BUILD)/eco_tree
ECO_PATCH := eco/occ_stop.patch
ECO_START := $(TOP)/7_eco.odb
ECO_DELTA := $(ECO)/delta/synth.v
ECO_REPAIR_HOOK := tools/eco_repair.tcl
ECO_SCRIPTS := $(ECO_REPAIR_HOOK) flow/eco/occ_stop.tcl flow/top/setup.tcl scripts/eco/delta_cells.py scripts/eco/scan_chains.py

.PHONY: eco eco-tree eco-synth eco-vaduz_prs gds-eco shift-eco capture-eco equiv-final-eco eco-picture \
  checks-eco signoff-eco handoff-eco

# Copy the project and apply the patch
# The copy holds the committed files with the RTL, model, testbench and cases
# of release 1.1. Its build folder is a link to this one, so that paths under
# build/ mean the same from both roots.
$(ECO_TREE).key: FORCE
	$(call update_key,$@,$(shell git ls-files) $(ECO_PATCH),)

$(ECO_TREE)/.patched: $(ECO_TREE).key
	@echo "eco: copying the project and applying $(ECO_PATCH)"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	ln -s .. $(ECO_TREE)/build
	touch $@

eco-tree: $(ECO_TREE)/.patched

# Synthesize the patched RTL
# This netlist is the reference of the equivalence check, and it is never placed.
$(ECO)/synth.key: $(ECO_TREE)/.patched FORCE
	$(call update_key,$@,$(addprefix $(ECO_TREE)/,tools/synth.tcl tools/tools.mk $(wildcard constraints/vaduz_prs/*.sdc) $(call rtl_files,$(RTL_TOP))) /opt/signoff/sdc.tcl,$(LIB_SS) $(DONT_USE_vaduz_prs) $(SYNTH_KEEP_vaduz_prs) $(TOOL_VERSIONS))

$(ECO)/synth.v: $(ECO)/synth.key
	@mkdir -p $(ECO)
	@echo "synthesis: vaduz_prs with $(ECO_PATCH)"
	cd $(ECO_TREE) && DONT_USE='$(DONT_USE_vaduz_prs)' SYNTH_BLACKBOXES='prs_antenna $(MACROS)' SYNTH_KEEP_MODULES='$(SYNTH_KEEP_vaduz_prs)' \
	  $(SYNTH_RUN) vaduz_prs $(RTL_TOP) constraints/vaduz_prs/func.sdc build/vaduz_prs_eco \
	  > ../vaduz_prs_eco/synth.log 2>&1 || { tail -20 ../vaduz_prs_eco/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO)/synth.log || true

eco-synth: $(ECO)/synth.v

# Synthesize the edit alone
$(ECO)/delta.key: FORCE
	$(call update_key,$@,eco/occ_stop_eco.f eco/occ_stop_eco.v eco/occ_stop_eco.sdc rtl/common/clk_gate.v tools/synth.tcl tools/tools.mk,$(LIB_SS) $(DONT_USE_vaduz_prs) $(TOOL_VERSIONS))

$(ECO_DELTA): $(ECO)/delta.key
	@mkdir -p $(ECO)/delta
	@echo "synthesis: occasion stop edit"
	DONT_USE='$(DONT_USE_vaduz_prs)' SYNTH_BLACKBOXES='' SYNTH_KEEP_MODULES='' \
	  $(SYNTH_RUN) occ_stop_eco eco/occ_stop_eco.f eco/occ_stop_eco.sdc $(ECO)/delta \
	  > $(ECO)/delta/synth.log 2>&1 || { tail -20 $(ECO)/delta/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO)/delta/synth.log || true

# Edit the released top
$(ECO)/occ_stop.key: $(ECO_START) $(ECO_DELTA) FORCE
	$(call update_key,$@,$(TOP)/7_eco.def $(TOP)/reports/scan_chains.rpt $(ECO_DELTA) $(TOP_VIEWS) constraints/vaduz_prs/*.sdc /opt/signoff/sdc.tcl $(ECO_SCRIPTS) $(PNR_HOOK) tools/tools.mk,$(TOP_VARS))

$(ECO)/8_occ_stop.odb: $(ECO)/occ_stop.key
	@mkdir -p $(ECO)/reports
	@echo "layout: vaduz_prs occasion stop ECO"
	python3 scripts/eco/delta_cells.py $(ECO_DELTA) occ_stop_eco $(ECO)/delta/cells.tcl
	ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) ECO_START=$(ECO_START) ECO_DELTA_CELLS=$(ECO)/delta/cells.tcl ECO_START_CHAINS=$(TOP)/reports/scan_chains.rpt \
	  TOP_BUILD=$(ECO) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SS=$(PARTITION_LIB_SS) PARTITION_LIB_FF=$(PARTITION_LIB_FF) \
	  DONT_USE='$(DONT_USE_vaduz_prs)' \
	  $(PNR_RUN) $(ECO)/8_occ_stop.log flow/eco/occ_stop.tcl > /dev/null 2>&1 || { tail -30 $(ECO)/8_occ_stop.log; exit 1; }
	@grep -h "^vaduz_prs:" $(ECO)/8_occ_stop.log | grep -v " wrote " || true
	python3 scripts/eco/scan_chains.py $(TOP)/reports/scan_chains.rpt $(ECO)/reports/scan_insert.rpt $(ECO)/reports/scan_chains.rpt

$(ECO)/final.def $(ECO)/final.v: $(ECO)/8_occ_stop.odb
	@test -f $@ || { echo "missing $@"; exit 1; }

$(ECO)/final.gds: $(ECO)/final.def $(PART)/final.gds $(GDS_SCRIPTS)
	$(call merge_gds,vaduz_prs,$<,$(GDS)/eco,$(CELL_LEFS) $(GDS_PARTITION_LEF),$(PART)/final.gds)
	mv $(GDS)/eco/vaduz_prs.gds $@

eco-vaduz_prs: $(ECO)/8_occ_stop.odb
gds-eco: $(ECO)/final.gds
eco: eco-tree eco-synth eco-vaduz_prs

# Sign off the ECO'd top
# The runs start in the patched copy, whose design files name the patched
# RTL and testbench. The partition is run there first, because the top's
# check of its levels wants a partition run that passed on the same RTL, and
# the partition's bench is the top's. Its layout and views are release
# 1.0.1's. The results go to build/signoff/prs_antenna_eco and
# build/signoff/vaduz_prs_eco.
signoff-eco: $(ECO_TREE)/.patched $(ECO)/synth.v $(ECO)/final.gds $(PART)/final.gds sram-libs
	cd $(ECO_TREE) && signoff run signoff/prs_antenna.toml -j $(SIGNOFF_JOBS) --out build/signoff/prs_antenna_eco
	cd $(ECO_TREE) && signoff run signoff/vaduz_prs_eco.toml -D layout=vaduz_prs_eco -D partition_run=prs_antenna_eco -j $(SIGNOFF_JOBS)

# Project checks on the ECO'd top
# They run in the patched copy, so that the simulations take the patched
# testbench, on the netlists and parasitics of the ECO's sign-off run.
SIGNOFF_ECO = $(SIGNOFF_RUNS)/vaduz_prs_eco
CHECKS_ECO := $(BUILD)/checks_eco
ECO_CHECK_VARIABLES = CHECK_INPUTS=final CHECKS=build/checks_eco \
  CHECK_NETLIST_vaduz_prs=build/signoff/vaduz_prs_eco/layout/final.v \
  CHECK_PARASITICS_vaduz_prs=build/signoff/vaduz_prs_eco/parasitics \
  CHECK_REPORT_vaduz_prs=build/signoff/vaduz_prs_eco/report.json \
  PLACED_DEF_vaduz_prs=build/vaduz_prs_eco/final.def CHECK_TOP_DEF=build/vaduz_prs_eco/final.def \
  CHECK_TOP_POWER=build/signoff/vaduz_prs_eco/power/instances.tsv
checks-eco: $(ECO_TREE)/.patched
	$(MAKE) -C $(ECO_TREE) -k checks $(ECO_CHECK_VARIABLES)

# Shift through every chain of the ECO'd top, and capture an edge of each clock
ECO_SHIFT = SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' python3 scripts/scan_shift/run.py --models $(PLATFORM_DIR)/verilog/stdcell \
  --chains $(ECO)/reports/scan_chains.rpt --partition prs_antenna $(PARTITION_SCAN_NETLIST) $(PARTITION_SCAN_CHAINS)
shift-eco: $(ECO)/8_occ_stop.odb $(PARTITION_SCAN_NETLIST)
	$(ECO_SHIFT) --out $(ECO)/shift --netlist $(ECO)/final.v

capture-eco: $(ECO)/8_occ_stop.odb $(PARTITION_SCAN_NETLIST)
	$(ECO_SHIFT) --out $(ECO)/capture_core --netlist $(ECO)/final.v --capture clk_core
	$(ECO_SHIFT) --out $(ECO)/capture_reg --netlist $(ECO)/final.v --capture clk_reg

# Prove the ECO's netlist equal to the patched RTL
# The netlist is named by its absolute path, because in the patched copy its
# relative name is a target of that copy's flow, whose synthesis would then
# start again from the patched RTL.
equiv-final-eco: $(ECO_TREE)/.patched $(ECO)/final.v
	$(MAKE) -C $(ECO_TREE) equiv-final-vaduz_prs EQUIV=build/equiv_eco EQUIV_FINAL_vaduz_prs=$(abspath $(ECO)/final.v)

# Hand-off views of release 1.1
# The partition's views are those of release 1.0.1, and the top's come from
# the ECO's database, sign-off run and checks.
HANDOFF_ECO := $(BUILD)/handoff_1.1
handoff-eco: HANDOFF := $(HANDOFF_ECO)
handoff-eco: $(ECO)/final.gds $(ECO)/final.v $(ECO)/8_occ_stop.odb
	@test -f $(SIGNOFF_ECO)/report.json || { echo "handoff: no sign-off report of the ECO, run make signoff"; exit 1; }
	$(MAKE) handoff-prs_antenna HANDOFF=$(BUILD)/handoff
	@mkdir -p $(HANDOFF)/vaduz_prs/checks $(HANDOFF)/test $(HANDOFF)/power $(HANDOFF)/ir
	rm -rf $(HANDOFF)/prs_antenna
	cp -r $(BUILD)/handoff/prs_antenna $(HANDOFF)/
	cp $(ECO)/final.gds $(ECO)/final.v $(HANDOFF)/vaduz_prs/
	$(call handoff_view,vaduz_prs,model,ss,func,$(ECO)/8_occ_stop.odb,$(LIB_SS) $(PARTITION_LIB_SS))
	$(call handoff_view,vaduz_prs,model,tt,func,$(ECO)/8_occ_stop.odb,$(LIB_TT) $(PARTITION_LIB_TT))
	$(call handoff_view,vaduz_prs,model,ff,func,$(ECO)/8_occ_stop.odb,$(LIB_FF) $(PARTITION_LIB_FF))
	$(call handoff_view,vaduz_prs,abstract,ss,func,$(ECO)/8_occ_stop.odb,$(LIB_SS) $(PARTITION_LIB_SS))
	$(foreach mode,func shift bist capture,$(call handoff_view,vaduz_prs,constraints,ss,$(mode),$(ECO)/8_occ_stop.odb,$(LIB_SS) $(PARTITION_LIB_SS)))
	cp $(SIGNOFF_ECO)/report.json $(HANDOFF)/vaduz_prs/vaduz_prs_signoff.json
	for corner in SS TT FF; do \
	  test -f $(SIGNOFF_ECO)/parasitics/$$corner.spef || { echo "handoff: no $$corner parasitics of the ECO"; exit 1; }; \
	  cp $(SIGNOFF_ECO)/parasitics/$$corner.spef $(HANDOFF)/vaduz_prs/vaduz_prs_`echo $$corner | tr A-Z a-z`.spef; \
	done
	cp $(foreach check,$(HANDOFF_CHECKS),$(CHECKS_ECO)/$(check).txt) $(HANDOFF)/vaduz_prs/checks/
	python3 scripts/handoff/scan_chains.py --top $(ECO)/reports/scan_chains.rpt \
	  --partition $(PART)/reports/scan_chains.rpt --netlist $(ECO)/final.v --out $(HANDOFF)/test
	python3 scripts/handoff/power_groups.py --runs $(CHECKS_ECO)/power_ratios \
	  --partition-netlist $(CHECK_NETLIST_prs_antenna) --top-netlist $(SIGNOFF_ECO)/layout/final.v \
	  --out $(HANDOFF)/power/power_groups.csv
	cp $(CHECKS_ECO)/power_ratios.txt $(HANDOFF)/power/
	python3 scripts/handoff/ir_results.py --ir-rule $(CHECKS_ECO)/ir_rule --ir-rule-result $(CHECKS_ECO)/ir_rule.txt \
	  --report prs_antenna $(SIGNOFF_RUNS)/prs_antenna/report.json \
	  --report vaduz_prs $(SIGNOFF_ECO)/report.json --config signoff/vaduz_prs.toml --out $(HANDOFF)/ir
	python3 scripts/handoff/manifest.py $(HANDOFF) --run "$(HANDOFF_RUN)"

# Placement map of the ECO's cells for the run record
# Start cells are grey, fill light grey, and of the new cells flops blue,
# the clock gate green, logic red and buffers orange.
ECO_MAP_LEFS = $(addprefix --lef ,$(PARTITION_LEF) $(CELL_LEFS))
eco-picture: $(ECO)/final.def
	$(GDS_PYTHON) scripts/eco/eco_map.py --start $(TOP)/7_eco.def --eco $(ECO)/final.def $(ECO_MAP_LEFS) \
	  --out runs/vaduz_prs_eco_cells.png
