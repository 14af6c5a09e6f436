# Vaduz-PRS build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build

include tools/tools.mk

# Sources
RTL_PARTITION ?= rtl/antenna/files.f
RTL_TOP ?= rtl/files.f

# Libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT SLVT
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACROS := fakeregfile_128x64 fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export LIB_SS := $(call cell_libs,SS) $(MACRO_LIBS)
export LIB_TT := $(call cell_libs,TT) $(MACRO_LIBS)
export LIB_FF := $(call cell_libs,FF) $(MACRO_LIBS)

VT_TAGS := $(patsubst %VT,%,$(VTS))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export PLATFORM_DIR THREADS

# Cells kept out of synthesis and repair. The small xp cells crowd pins, the
# scan flops and clock gates are placed on purpose only, and the other flops
# and latches have no scan twin.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
# The top keeps the asynchronous reset flop for its reset synchronizers.
export DONT_USE_prs_antenna := $(DONT_USE_COMMON) DFFASRHQN*
export DONT_USE_vaduz_prs := $(DONT_USE_COMMON)

# Partition floorplan targets
export CORE_UTILIZATION ?= 0.63
export PLACE_DENSITY ?= 0.68
export ROUTING_ADJUSTMENT ?= 0.25
export ROUTER_M6_ADJUSTMENT ?= 0.10

# Content stamps: a stage runs again only when the content of its inputs
# changes. The key file is rewritten only when its sum changes.
FORCE:
define update_key
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "key changed: $(1)"; fi
endef
rtl_files = $(shell test -f $(1) && sed -e 's://.*::' -e '/^[+-]/d' -e '/^\s*$$/d' $(1)) $(wildcard $(1))

.DELETE_ON_ERROR:
.PHONY: flow sram-libs synth-prs_antenna floorplan-prs_antenna place-prs_antenna groute-prs_antenna \
  cts-prs_antenna route-prs_antenna eco-prs_antenna abstract-prs_antenna synth-vaduz_prs check-floorplan pictures gds-picture clean FORCE

# SRAM views for power
# Copies of the SRAMs' Liberty views with the power of the power page and the
# shipped timing. Only the sign-off configuration reads them.
SRAM_MW_fakeregfile_128x64 := 2.0
SRAM_MW_fakeram_256x128 := 1.6
SRAM_MW_fakeram_256x64 := 1.0
SRAM_DISABLED_MW := 0.05
SRAM_PERIOD_NS := 0.709
SRAM_TOGGLE := 0.5
# The timer reads no internal power from a bus pin, so the factor is set on
# the clock and single-bit pins alone and the bus tables are scaled with it.
SRAM_BUS_PINS := ignored
SRAM_KEYS := $(foreach macro,$(MACROS),$(BUILD)/macros/$(macro).key)
SRAM_LIBS := $(SRAM_KEYS:.key=.lib)

$(SRAM_KEYS): $(BUILD)/macros/%.key: FORCE
	$(call update_key,$@,scripts/sram_power_lib.py $(LIB_DIR)/$*.lib,$(SRAM_MW_$*) $(SRAM_DISABLED_MW) $(SRAM_PERIOD_NS) $(SRAM_TOGGLE) $(SRAM_BUS_PINS))

$(SRAM_LIBS): $(BUILD)/macros/%.lib: $(BUILD)/macros/%.key
	@echo "sram view: $*"
	python3 scripts/sram_power_lib.py $(LIB_DIR)/$*.lib $@ --power-mw $(SRAM_MW_$*) \
	  --leakage-mw $(SRAM_DISABLED_MW) --period-ns $(SRAM_PERIOD_NS) --toggle $(SRAM_TOGGLE) --bus-pins $(SRAM_BUS_PINS)

sram-libs: $(SRAM_LIBS)

# Synthesis
SYNTH_INPUTS = tools/synth.tcl tools/tools.mk constraints/$(1)/*.sdc /opt/signoff/sdc.tcl $(call rtl_files,$(2))

# The read bus stages keep their borders, so that each stays at its bank and
# only the bus's 256 wires run along the bank row.
SYNTH_KEEP_prs_antenna := rd_stage

$(BUILD)/prs_antenna/synth.key: FORCE
	$(call update_key,$@,$(call SYNTH_INPUTS,prs_antenna,$(RTL_PARTITION)),$(LIB_SS) $(DONT_USE_prs_antenna) $(SYNTH_KEEP_prs_antenna) $(TOOL_VERSIONS))

$(BUILD)/prs_antenna/synth.v: $(BUILD)/prs_antenna/synth.key
	@test -f $(RTL_PARTITION) || { echo "missing $(RTL_PARTITION)"; exit 1; }
	@echo "synthesis: prs_antenna"
	DONT_USE='$(DONT_USE_prs_antenna)' SYNTH_BLACKBOXES='$(MACROS)' SYNTH_KEEP_MODULES='$(SYNTH_KEEP_prs_antenna)' \
	  $(SYNTH_RUN) prs_antenna $(RTL_PARTITION) constraints/prs_antenna/func.sdc $(BUILD)/prs_antenna \
	  > $(BUILD)/prs_antenna/synth.log 2>&1 || { tail -20 $(BUILD)/prs_antenna/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/prs_antenna/synth.log || true

# The reset synchronizers and their test gates keep their borders, so that
# outside scan test the reset pin reaches nothing but the synchronizer.
SYNTH_KEEP_vaduz_prs := reset_sync test_gate

$(BUILD)/vaduz_prs/synth.key: FORCE
	$(call update_key,$@,$(call SYNTH_INPUTS,vaduz_prs,$(RTL_TOP)),$(LIB_SS) $(DONT_USE_vaduz_prs) $(SYNTH_KEEP_vaduz_prs) $(TOOL_VERSIONS))

$(BUILD)/vaduz_prs/synth.v: $(BUILD)/vaduz_prs/synth.key
	@test -f $(RTL_TOP) || { echo "missing $(RTL_TOP)"; exit 1; }
	@echo "synthesis: vaduz_prs"
	DONT_USE='$(DONT_USE_vaduz_prs)' SYNTH_BLACKBOXES='prs_antenna $(MACROS)' SYNTH_KEEP_MODULES='$(SYNTH_KEEP_vaduz_prs)' \
	  $(SYNTH_RUN) vaduz_prs $(RTL_TOP) constraints/vaduz_prs/func.sdc $(BUILD)/vaduz_prs \
	  > $(BUILD)/vaduz_prs/synth.log 2>&1 || { tail -20 $(BUILD)/vaduz_prs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/vaduz_prs/synth.log || true

synth-prs_antenna: $(BUILD)/prs_antenna/synth.v
synth-vaduz_prs: $(BUILD)/vaduz_prs/synth.v

# Partition layout
PART := $(BUILD)/prs_antenna
PART_COMMON := flow/partition/read.tcl $(PNR_HOOK) tools/tools.mk
FLOORPLAN_SCRIPTS := $(addprefix flow/partition/,floorplan.tcl power.tcl pins.tcl scan_swap.tcl)
PART_VARS = $(CORE_UTILIZATION) $(PLACE_DENSITY) $(ROUTING_ADJUSTMENT) $(ROUTER_M6_ADJUSTMENT) $(DONT_USE_prs_antenna) $(TOOL_VERSIONS)
export DONT_USE := $(DONT_USE_prs_antenna)
export PNR_HOOK

# run_stage NAME SCRIPT
define run_stage
	@mkdir -p $(PART)/reports
	@echo "layout: prs_antenna $(1)"
	$(PNR_RUN) $(PART)/$(1).log $(2) > /dev/null 2>&1 || { tail -30 $(PART)/$(1).log; exit 1; }
endef

$(PART)/floorplan.key: $(PART)/synth.v FORCE
	$(call update_key,$@,$(PART)/synth.v constraints/prs_antenna/*.sdc $(PART_COMMON) $(FLOORPLAN_SCRIPTS),$(PART_VARS))
$(PART)/1_floorplan.odb: $(PART)/floorplan.key
	$(call run_stage,1_floorplan,flow/partition/floorplan.tcl)

$(PART)/place.key: $(PART)/1_floorplan.odb FORCE
	$(call update_key,$@,$(PART)/1_floorplan.def constraints/prs_antenna/*.sdc $(PART_COMMON) flow/partition/place.tcl flow/partition/layers.tcl flow/dft/stitch.tcl,$(PART_VARS))
$(PART)/2_place.odb: $(PART)/place.key
	$(call run_stage,2_place,flow/partition/place.tcl)

# layout_image STAGE
define layout_image
	IMAGE_DEF=$(PART)/$(1).def IMAGE_PNG=$(PART)/reports/$(1)_layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) -log $(PART)/$(1)_image.log \
	  flow/partition/layout_image.tcl > /dev/null 2>&1 || { tail -20 $(PART)/$(1)_image.log; exit 1; }
	python3 flow/partition/shrink_image.py $(PART)/reports/$(1)_layout_full.png $(PART)/reports/$(1)_layout.png 2
endef

IMAGE_SCRIPTS := flow/partition/layout_image.tcl flow/partition/shrink_image.py
$(PART)/groute.key: $(PART)/2_place.odb FORCE
	$(call update_key,$@,$(PART)/2_place.def constraints/prs_antenna/*.sdc $(PART_COMMON) flow/partition/groute.tcl flow/partition/layers.tcl flow/partition/route_layers.tcl $(IMAGE_SCRIPTS) scripts/congestion_map.py,$(PART_VARS))
$(PART)/3_groute.odb: $(PART)/groute.key
	$(call run_stage,3_groute,flow/partition/groute.tcl)
	@grep -h "^3_groute:" $(PART)/3_groute.log
	@echo "image: prs_antenna congestion and layout"
	python3 scripts/congestion_map.py $(PART)/3_groute.def $(PART)/3_groute.guide $(PART)/reports/3_groute_congestion.rpt \
	  $(ROUTING_ADJUSTMENT),M6=$(ROUTER_M6_ADJUSTMENT) "$(CELL_LEFS)" $(PART)/reports/3_groute_congestion.png
	$(call layout_image,3_groute)

$(PART)/cts.key: $(PART)/3_groute.odb FORCE
	$(call update_key,$@,$(PART)/3_groute.def constraints/prs_antenna/*.sdc $(PART_COMMON) flow/partition/cts.tcl flow/partition/layers.tcl flow/partition/route_layers.tcl,$(PART_VARS))
$(PART)/4_cts.odb: $(PART)/cts.key
	$(call run_stage,4_cts,flow/partition/cts.tcl)
	@grep -hE "^4_cts (ss|ff)" $(PART)/4_cts.log

$(PART)/route.key: $(PART)/4_cts.odb FORCE
	$(call update_key,$@,$(PART)/4_cts.def constraints/prs_antenna/*.sdc $(PART_COMMON) flow/partition/route.tcl flow/partition/layers.tcl flow/partition/route_layers.tcl $(IMAGE_SCRIPTS),$(PART_VARS))
$(PART)/5_route.odb: $(PART)/route.key
	$(call run_stage,5_route,flow/partition/route.tcl)
	@grep -hE "^5_route" $(PART)/5_route.log
	@echo "image: prs_antenna routed layout"
	$(call layout_image,5_route)

$(PART)/eco.key: $(PART)/5_route.odb FORCE
	$(call update_key,$@,$(PART)/5_route.def constraints/prs_antenna/*.sdc $(PART_COMMON) flow/partition/eco.tcl flow/partition/layers.tcl flow/partition/route_layers.tcl $(IMAGE_SCRIPTS),$(PART_VARS))
$(PART)/6_eco.odb: $(PART)/eco.key
	$(call run_stage,6_eco,flow/partition/eco.tcl)
	@grep -hE "^6_eco" $(PART)/6_eco.log
	python3 scripts/stage_violations.py $(PART)/6_eco.log --stage 6_eco --level prs_antenna
	@echo "image: prs_antenna final layout"
	$(call layout_image,6_eco)

ABSTRACT_SOURCE ?= 6_eco
$(PART)/abstract.key: $(PART)/$(ABSTRACT_SOURCE).odb FORCE
	$(call update_key,$@,$(PART)/$(ABSTRACT_SOURCE).def constraints/prs_antenna/func.sdc constraints/prs_antenna/interface.sdc $(PART_COMMON) flow/partition/abstract.tcl,$(PART_VARS))
# Each corner's view is written in a session of its own.
$(PART)/abstract/prs_antenna.lef: $(PART)/abstract.key
	@mkdir -p $(PART)/abstract
	@for corner in ss tt ff; do \
	  echo "layout: prs_antenna abstract $$corner"; \
	  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner \
	  $(PNR_RUN) $(PART)/6_abstract_$$corner.log flow/partition/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 $(PART)/6_abstract_$$corner.log; exit 1; }; \
	done

# Pictures for the run records
pictures: $(PART)/3_groute.odb $(PART)/6_eco.odb
	cp $(PART)/reports/3_groute_layout.png runs/prs_antenna_groute_layout.png
	cp $(PART)/reports/3_groute_congestion.png runs/prs_antenna_groute_congestion.png
	cp $(PART)/reports/6_eco_layout.png runs/prs_antenna_route_layout.png

# Picture of the whole block as drawn in the merged GDS, for the README
gds-picture: $(BUILD)/vaduz_prs/final.gds
	$(GDS_PYTHON) scripts/gds_picture.py $(BUILD)/vaduz_prs/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp runs/vaduz_prs_gds.png 900

floorplan-prs_antenna: $(PART)/1_floorplan.odb
place-prs_antenna: $(PART)/2_place.odb
groute-prs_antenna: $(PART)/3_groute.odb
cts-prs_antenna: $(PART)/4_cts.odb
route-prs_antenna: $(PART)/5_route.odb
eco-prs_antenna: $(PART)/6_eco.odb
abstract-prs_antenna: $(PART)/abstract/prs_antenna.lef

# Floorplan check on the placed partition
check-floorplan: $(PART)/2_place.odb
	@echo "check: prs_antenna floorplan"
	python3 scripts/check_floorplan.py $(PART)/2_place.def

# Everything that exists, in order
FLOW_TARGETS := sram-libs synth-prs_antenna floorplan-prs_antenna place-prs_antenna check-floorplan \
  groute-prs_antenna cts-prs_antenna route-prs_antenna eco-prs_antenna abstract-prs_antenna synth-vaduz_prs
-include flow/top.mk
include flow/gds.mk
include flow/handoff.mk
include tools/equiv.mk
include flow/checks.mk
include ci.mk
flow: $(FLOW_TARGETS)

# Sign off both levels from the sources
# The layouts of both levels and their GDS are built first. Then the sign-off
# command runs on the partition and the top, the project's own checks run on
# the top's final netlists and parasitics, the scan simulations on its final
# netlist, and the hand-off views are collected. Every step after the build
# runs even when an earlier one fails, and the target fails at the end. The
# partition has no open item, so its whole run is made with the release bars.
SIGNOFF_JOBS ?= 8
.PHONY: signoff release
signoff:
	$(MAKE) flow gds-prs_antenna gds-vaduz_prs
	@status=0; \
	signoff run signoff/prs_antenna.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/vaduz_prs.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks CHECK_INPUTS=final || status=1; \
	$(MAKE) shift-final || status=1; \
	$(MAKE) handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some steps failed, see above"; fi; \
	exit $$status

# The top's whole run with the release bars, after make signoff, on the same
# layout. Its open items (signoff/pending) are not allowed there, so it fails
# while any stands.
release:
	signoff run signoff/vaduz_prs.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)_release/vaduz_prs

# Bench at three lanes
# The block is delivered at six lanes, and the design is written for three to
# six. Below four lanes one beat's comb tones and the tones held back can fill
# two groups, so every bench run is repeated at three lanes.
BENCH_LANES ?= 3
.PHONY: bench-lanes
bench-lanes:
	python3 scripts/bench_runs.py --command '$(BENCH_SIM)' --define $(BENCH_DEFINE)VADUZ_LANES=$(BENCH_LANES) \
	  --out $(BUILD)/bench_lanes$(BENCH_LANES) --jobs 4

clean:
	rm -rf $(BUILD)/prs_antenna $(BUILD)/vaduz_prs $(BUILD)/macros
