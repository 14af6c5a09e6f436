# Top level layout

TOP := $(BUILD)/vaduz_prs
PARTITION_LEF ?= $(PART)/abstract/prs_antenna.lef
PARTITION_LIB_SS ?= $(PART)/abstract/prs_antenna_ss.lib
PARTITION_LIB_FF ?= $(PART)/abstract/prs_antenna_ff.lib
top_scripts = flow/top/setup.tcl flow/top/$(1).tcl $(PNR_HOOK) tools/tools.mk
TOP_VARS = $(DONT_USE_vaduz_prs) $(TOOL_VERSIONS)
# Every top stage reads the partition's abstract and both timing views, so
# each stage's key holds their content: a stage whose key left them out kept
# a placement made with an earlier partition's views (run t21).
TOP_VIEWS = $(PARTITION_LEF) $(PARTITION_LIB_SS) $(PARTITION_LIB_FF)

.PHONY: floorplan-vaduz_prs pins-vaduz_prs pdn-vaduz_prs place-vaduz_prs cts-vaduz_prs route-vaduz_prs eco-vaduz_prs shift-final \
  picture-vaduz_prs picture-route-vaduz_prs shift-vaduz_prs shift-broken-vaduz_prs \
  capture-vaduz_prs capture-broken-vaduz_prs

# run_top_stage NAME SCRIPT
define run_top_stage
	@mkdir -p $(TOP)/reports
	@echo "layout: vaduz_prs $(1)"
	TOP_BUILD=$(TOP) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SS=$(PARTITION_LIB_SS) PARTITION_LIB_FF=$(PARTITION_LIB_FF) \
	  DONT_USE='$(DONT_USE_vaduz_prs)' \
	  $(PNR_RUN) $(TOP)/$(1).log $(2) > /dev/null 2>&1 || { tail -30 $(TOP)/$(1).log; exit 1; }
	@grep -h "^vaduz_prs:" $(TOP)/$(1).log | grep -v " wrote " || true
endef

$(PARTITION_LIB_SS) $(PARTITION_LIB_FF): $(PARTITION_LEF)
	@test -f $@ || { echo "missing $@"; exit 1; }

$(TOP)/floorplan.key: $(TOP)/synth.v $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/synth.v $(TOP_VIEWS) constraints/vaduz_prs/*.sdc $(call top_scripts,floorplan) flow/partition/scan_swap.tcl,$(TOP_VARS))
$(TOP)/1_floorplan.odb: $(TOP)/floorplan.key
	$(call run_top_stage,1_floorplan,flow/top/floorplan.tcl)

$(TOP)/pins.key: $(TOP)/1_floorplan.odb $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/1_floorplan.def $(TOP_VIEWS) constraints/vaduz_prs/*.sdc $(call top_scripts,pins),$(TOP_VARS))
$(TOP)/2_pins.odb: $(TOP)/pins.key
	$(call run_top_stage,2_pins,flow/top/pins.tcl)

$(TOP)/pdn.key: $(TOP)/2_pins.odb $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/2_pins.def $(TOP_VIEWS) constraints/vaduz_prs/*.sdc $(call top_scripts,pdn),$(TOP_VARS))
$(TOP)/3_pdn.odb: $(TOP)/pdn.key
	$(call run_top_stage,3_pdn,flow/top/pdn.tcl)

$(TOP)/place.key: $(TOP)/3_pdn.odb $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/3_pdn.def $(TOP_VIEWS) constraints/vaduz_prs/*.sdc /opt/signoff/sdc.tcl $(call top_scripts,place) flow/dft/stitch.tcl,$(TOP_VARS))
$(TOP)/4_place.odb: $(TOP)/place.key
	$(call run_top_stage,4_place,flow/top/place.tcl)

$(TOP)/cts.key: $(TOP)/4_place.odb $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/4_place.def $(TOP_VIEWS) constraints/vaduz_prs/*.sdc /opt/signoff/sdc.tcl $(call top_scripts,cts),$(TOP_VARS))
$(TOP)/5_cts.odb: $(TOP)/cts.key
	$(call run_top_stage,5_cts,flow/top/cts.tcl)

$(TOP)/route.key: $(TOP)/5_cts.odb $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/5_cts.def $(TOP_VIEWS) constraints/vaduz_prs/*.sdc /opt/signoff/sdc.tcl $(call top_scripts,route),$(TOP_VARS))
$(TOP)/6_route.odb: $(TOP)/route.key
	$(call run_top_stage,6_route,flow/top/route.tcl)

$(TOP)/eco.key: $(TOP)/6_route.odb $(TOP_VIEWS) FORCE
	$(call update_key,$@,$(TOP)/6_route.def $(TOP_VIEWS) constraints/vaduz_prs/*.sdc /opt/signoff/sdc.tcl $(call top_scripts,eco),$(TOP_VARS))
$(TOP)/7_eco.odb: $(TOP)/eco.key
	$(call run_top_stage,7_eco,flow/top/eco.tcl)
	python3 scripts/stage_violations.py $(TOP)/7_eco.log --stage 7_eco --level vaduz_prs

# The ECO stage writes the final layout and netlist
$(TOP)/final.def $(TOP)/final.v: $(TOP)/7_eco.odb
	@test -f $@ || { echo "missing $@"; exit 1; }

# draw_top STAGE
# The viewer leaves out cells less than a pixel high, so the die is drawn at
# twice the width and averaged down, which keeps the cells and a small file.
define draw_top
	@echo "image: vaduz_prs $(1)"
	PICTURE_DEF=$(TOP)/$(1).def PICTURE_PNG=$(TOP)/$(1)_full.png PICTURE_WIDTH=2400 PICTURE_LEFS=$(PARTITION_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -log $(TOP)/$(1)_picture.log \
	  scripts/layout_picture.tcl > /dev/null 2>&1 || { tail -20 $(TOP)/$(1)_picture.log; exit 1; }
	python3 scripts/shrink_picture.py $(TOP)/$(1)_full.png $@ 2
	@rm -f $(TOP)/$(1)_full.png
endef

$(TOP)/4_place.png: $(TOP)/4_place.odb scripts/layout_picture.tcl scripts/shrink_picture.py
	$(call draw_top,4_place)

$(TOP)/7_eco.png: $(TOP)/7_eco.odb scripts/layout_picture.tcl scripts/shrink_picture.py
	$(call draw_top,7_eco)

# Shift through each top segment and on through its partition chain
include tools/scan_shift.mk
PARTITION_SCAN_NETLIST ?= $(PART)/final.v
PARTITION_SCAN_CHAINS ?= $(PART)/reports/scan_chains.rpt
TOP_SHIFT_STAGE ?= 7_eco
TOP_SHIFT = SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' python3 scripts/scan_shift/run.py --models $(PLATFORM_DIR)/verilog/stdcell \
  --chains $(TOP)/reports/scan_chains.rpt --partition prs_antenna $(PARTITION_SCAN_NETLIST) $(PARTITION_SCAN_CHAINS)
shift-vaduz_prs: $(TOP)/$(TOP_SHIFT_STAGE).odb $(PARTITION_SCAN_NETLIST)
	$(TOP_SHIFT) --out $(TOP)/shift --netlist $(TOP)/$(TOP_SHIFT_STAGE).v

# Cut the first segment in a copy of the top netlist and expect the shift to fail
# Only a failure that the testbench reports counts, not one to start or run.
shift-broken-vaduz_prs: $(TOP)/$(TOP_SHIFT_STAGE).odb $(PARTITION_SCAN_NETLIST)
	python3 scripts/scan_shift/cut_chain.py $(TOP)/$(TOP_SHIFT_STAGE).v $(TOP)/reports/scan_chains.rpt \
	  $(TOP)/shift_broken/$(TOP_SHIFT_STAGE).v
	@if $(TOP_SHIFT) --out $(TOP)/shift_broken --netlist $(TOP)/shift_broken/$(TOP_SHIFT_STAGE).v; then \
	  echo "scan: the cut segment passed"; exit 1; fi
	@grep -q "^SCAN FAIL" $(TOP)/shift_broken/shift.log || { echo "scan: the cut segment did not run"; exit 1; }
	@echo "scan: the cut segment failed as it must"

# Hold the sign-off configuration's bump sources to the power grid
.PHONY: check-power-sources
check-power-sources: $(TOP)/3_pdn.odb
	python3 scripts/power_sources.py signoff/vaduz_prs.toml $(TOP)/power_sources.toml --check

floorplan-vaduz_prs: $(TOP)/1_floorplan.odb
pins-vaduz_prs: $(TOP)/2_pins.odb
pdn-vaduz_prs: $(TOP)/3_pdn.odb
place-vaduz_prs: $(TOP)/4_place.odb
cts-vaduz_prs: $(TOP)/5_cts.odb
route-vaduz_prs: $(TOP)/6_route.odb
eco-vaduz_prs: $(TOP)/7_eco.odb
picture-vaduz_prs: $(TOP)/4_place.png
picture-route-vaduz_prs: $(TOP)/7_eco.png

FLOW_TARGETS += floorplan-vaduz_prs check-power-sources place-vaduz_prs picture-vaduz_prs cts-vaduz_prs route-vaduz_prs eco-vaduz_prs picture-route-vaduz_prs

# Shift through every chain of the final netlists, and fail a cut chain
# Then capture one edge of each clock between a load and an unload, and fail
# a copy whose scheduler flops stay in shift.
shift-final: shift-vaduz_prs shift-broken-vaduz_prs capture-vaduz_prs capture-broken-vaduz_prs

capture-vaduz_prs: $(TOP)/$(TOP_SHIFT_STAGE).odb $(PARTITION_SCAN_NETLIST)
	$(TOP_SHIFT) --out $(TOP)/capture_core --netlist $(TOP)/$(TOP_SHIFT_STAGE).v --capture clk_core
	$(TOP_SHIFT) --out $(TOP)/capture_reg --netlist $(TOP)/$(TOP_SHIFT_STAGE).v --capture clk_reg

capture-broken-vaduz_prs: $(TOP)/$(TOP_SHIFT_STAGE).odb $(PARTITION_SCAN_NETLIST)
	python3 scripts/checks/bad_netlist.py $(TOP)/$(TOP_SHIFT_STAGE).v --stuck-scan-enable '^u_sched\.' \
	  --out $(TOP)/capture_broken/$(TOP_SHIFT_STAGE).v
	@if $(TOP_SHIFT) --out $(TOP)/capture_broken --netlist $(TOP)/capture_broken/$(TOP_SHIFT_STAGE).v \
	  --capture clk_core; then echo "scan: the stuck scan enable passed"; exit 1; fi
	@grep -q "^SCAN FAIL" $(TOP)/capture_broken/shift.log || { echo "scan: the stuck scan enable did not run"; exit 1; }
	@echo "scan: the stuck scan enable failed as it must"
