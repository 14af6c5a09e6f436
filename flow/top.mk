# Top level layout

TOP := $(BUILD)/vaduz_prs
PARTITION_LEF ?= $(PART)/abstract/prs_antenna.lef
PARTITION_LIB_SS ?= $(PART)/abstract/prs_antenna_ss.lib
top_scripts = flow/top/setup.tcl flow/top/$(1).tcl $(PNR_HOOK) tools/tools.mk
TOP_VARS = $(DONT_USE_vaduz_prs) $(TOOL_VERSIONS)

.PHONY: floorplan-vaduz_prs pins-vaduz_prs pdn-vaduz_prs place-vaduz_prs picture-vaduz_prs

# run_top_stage NAME SCRIPT
define run_top_stage
	@mkdir -p $(TOP)/reports
	@echo "layout: vaduz_prs $(1)"
	TOP_BUILD=$(TOP) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SS=$(PARTITION_LIB_SS) \
	  DONT_USE='$(DONT_USE_vaduz_prs)' \
	  $(PNR_RUN) $(TOP)/$(1).log $(2) > /dev/null 2>&1 || { tail -30 $(TOP)/$(1).log; exit 1; }
	@grep -h "^vaduz_prs:" $(TOP)/$(1).log | grep -v " wrote " || true
endef

$(PARTITION_LIB_SS): $(PARTITION_LEF)
	@test -f $@ || { echo "missing $@"; exit 1; }

$(TOP)/floorplan.key: $(TOP)/synth.v $(PARTITION_LEF) $(PARTITION_LIB_SS) FORCE
	$(call update_key,$@,$(TOP)/synth.v $(PARTITION_LEF) $(PARTITION_LIB_SS) constraints/vaduz_prs/*.sdc $(call top_scripts,floorplan),$(TOP_VARS))
$(TOP)/1_floorplan.odb: $(TOP)/floorplan.key
	$(call run_top_stage,1_floorplan,flow/top/floorplan.tcl)

$(TOP)/pins.key: $(TOP)/1_floorplan.odb FORCE
	$(call update_key,$@,$(TOP)/1_floorplan.def constraints/vaduz_prs/*.sdc $(call top_scripts,pins),$(TOP_VARS))
$(TOP)/2_pins.odb: $(TOP)/pins.key
	$(call run_top_stage,2_pins,flow/top/pins.tcl)

$(TOP)/pdn.key: $(TOP)/2_pins.odb FORCE
	$(call update_key,$@,$(TOP)/2_pins.def constraints/vaduz_prs/*.sdc $(call top_scripts,pdn),$(TOP_VARS))
$(TOP)/3_pdn.odb: $(TOP)/pdn.key
	$(call run_top_stage,3_pdn,flow/top/pdn.tcl)

$(TOP)/place.key: $(TOP)/3_pdn.odb FORCE
	$(call update_key,$@,$(TOP)/3_pdn.def constraints/vaduz_prs/*.sdc /opt/signoff/sdc.tcl $(call top_scripts,place),$(TOP_VARS))
$(TOP)/4_place.odb: $(TOP)/place.key
	$(call run_top_stage,4_place,flow/top/place.tcl)

# Draw the placed top
$(TOP)/4_place.png: $(TOP)/4_place.odb scripts/layout_picture.tcl
	@echo "image: vaduz_prs placement"
	PICTURE_DEF=$(TOP)/4_place.def PICTURE_PNG=$@ PICTURE_LEFS=$(PARTITION_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -log $(TOP)/4_place_picture.log \
	  scripts/layout_picture.tcl > /dev/null 2>&1 || { tail -20 $(TOP)/4_place_picture.log; exit 1; }

floorplan-vaduz_prs: $(TOP)/1_floorplan.odb
pins-vaduz_prs: $(TOP)/2_pins.odb
pdn-vaduz_prs: $(TOP)/3_pdn.odb
place-vaduz_prs: $(TOP)/4_place.odb
picture-vaduz_prs: $(TOP)/4_place.png

FLOW_TARGETS += floorplan-vaduz_prs place-vaduz_prs picture-vaduz_prs
