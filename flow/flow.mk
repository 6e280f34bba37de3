# Implementation flow, synthesis to detailed placement

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_REPO
export BUILD_DIR ?= $(FLOW_REPO)/build
NUM_CORES ?= 8
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include $(FLOW_REPO)/tools/tools.mk

ifeq ($(LEVEL),)

# Both levels: the top needs the partition's views, its synthesis does not
LEVEL_MAKE = $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk NUM_CORES=$(NUM_CORES) BUILD_DIR=$(BUILD_DIR)

.PHONY: all synth floorplan place check csi_partition csi_partition-synth csi_partition-floorplan \
  fils_csi fils_csi-synth fils_csi-floorplan
all place: fils_csi
synth: csi_partition-synth fils_csi-synth
floorplan: fils_csi-floorplan

csi_partition-synth csi_partition-floorplan:
	@+$(LEVEL_MAKE) LEVEL=csi_partition $(@:csi_partition-%=%)
csi_partition:
	@+$(LEVEL_MAKE) LEVEL=csi_partition views
fils_csi-synth:
	@+$(LEVEL_MAKE) LEVEL=fils_csi synth
fils_csi-floorplan: csi_partition fils_csi-synth
	@+$(LEVEL_MAKE) LEVEL=fils_csi floorplan
fils_csi: csi_partition fils_csi-synth
	@+$(LEVEL_MAKE) LEVEL=fils_csi place

check: place
	python3 $(FLOW_REPO)/scripts/check_floorplan.py --build $(BUILD_DIR)

else

# One level
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_CONFIG := $(FLOW_REPO)/flow/$(LEVEL)/config.mk
include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

# The platform lists DONT_USE_CELLS itself, so the flow adds DFFHQx4, which has no scan twin
FLOW_DONT_USE = $(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_*

LEVEL_DIR := $(BUILD_DIR)/$(LEVEL)
WORK := $(LEVEL_DIR)/orfs
RESULTS := $(WORK)/results/$(PLATFORM)/$(LEVEL)/base
LOGS := $(LEVEL_DIR)/logs
NETLIST := $(LEVEL_DIR)/synth/$(LEVEL).v
CHECK_SCRIPT := $(FLOW_REPO)/flow/scripts/stage_check.tcl

# Stamp a stage's inputs by content, and touch the stamp only when they change: $(1) stamp, $(2) files, $(3) settings
define stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do sha256sum < "$$file"; done; \
	   printf '%s\n' $(foreach name,$(3),'$(name)=$(strip $($(name)))'); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	 else mv $(1).new $(1); echo "flow: $(LEVEL) $(notdir $(patsubst %/,%,$(dir $(1)))) has new inputs"; fi
endef

# Run a stage check on a database and write its DEF: $(1) stage, $(2) database, $(3) constraints
define stage_check
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(CHECK_SCRIPT),$(1)_check) CHECK_STAGE=$(1) \
	  CHECK_ODB=$(2) CHECK_SDC=$(3) CHECK_DEF=$(LEVEL_DIR)/$(1)/$(LEVEL).def > $(LOGS)/$(1)_check.log 2>&1 \
	  || { grep 'check:' $(LOGS)/$(1)_check.log; false; }
	@grep 'check:' $(LOGS)/$(1)_check.log
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/$(1)_check.log; then \
	   echo "flow: $(LEVEL) $(1) has constraints that match nothing"; false; fi
endef

.PHONY: synth floorplan place views FORCE
synth: $(NETLIST)
floorplan: $(LEVEL_DIR)/floorplan/$(LEVEL).odb
place: $(LEVEL_DIR)/place/$(LEVEL).odb
views: $(LEVEL_DIR)/views/$(LEVEL).lef

# Synthesis
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SDC_FILE SYNTH_LIB_FILES SYNTH_BLACKBOXES SYNTH_LEAK_PRICE SYNTH_REBUILD SYNTH_EFFORT \
  FLOW_DONT_USE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SYNTH_VERSION
$(LEVEL_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(VERILOG_FILES) $(SDC_FILE) $(SYNTH_LIB_FILES) $(TOOLS_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(NETLIST): $(LEVEL_DIR)/synth/inputs.sha256
	@echo "flow: $(LEVEL) synthesis"
	@mkdir -p $(LOGS)
	@SYNTH_OUTPUT=$@.tmp DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	  NUM_CORES=$(NUM_CORES) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -n 20 $(LOGS)/synth.log; false; }
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/synth.log; then \
	   echo "flow: $(LEVEL) synthesis has constraints that match nothing"; false; fi
	@grep 'synth:' $(LOGS)/synth.log
	@mv $@.tmp $@

# Floorplan: outline, pins, scan flops, macros, taps and grid
FLOORPLAN_SCRIPTS = $(PRE_FLOORPLAN_TCL) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) $(PRE_MACRO_PLACE_TCL) $(MACRO_PLACEMENT_TCL) \
  $(POST_MACRO_PLACE_TCL) $(PDN_TCL) $(POST_PDN_TCL) $(CHECK_SCRIPT)
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_PLACE_HALO MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V ASAP7_USE_VT CORNERS \
  FLOW_DONT_USE PNR_VERSION
$(LEVEL_DIR)/floorplan/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPTS) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) \
	  $(FAST_LIB_FILES),$(FLOORPLAN_SETTINGS))

$(LEVEL_DIR)/floorplan/$(LEVEL).odb: $(LEVEL_DIR)/floorplan/inputs.sha256
	@echo "flow: $(LEVEL) floorplan"
	@mkdir -p $(LOGS) $(RESULTS)
	@rm -f $(RESULTS)/[1-9]_*
	@cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@echo "source $(SDC_FILE)" > $(RESULTS)/1_2_yosys.sdc
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1 \
	  || { tail -n 20 $(LOGS)/floorplan.log; false; }
	@grep -E '^(outline|pins|scan|keep|macros|bumps):' $(LOGS)/floorplan.log
	$(call stage_check,floorplan,2_floorplan.odb,2_floorplan.sdc)
	@cp $(RESULTS)/2_floorplan.odb $@

# Placement: global placement, scan stitching, repair and detailed placement
PLACE_SCRIPTS = $(POST_GLOBAL_PLACE_TCL) $(CHECK_SCRIPT)
PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS SCAN_CLOCK_SOURCES SCAN_ASYNC_SOURCES TNS_END_PERCENT \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
$(LEVEL_DIR)/place/inputs.sha256: $(LEVEL_DIR)/floorplan/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/floorplan/inputs.sha256 $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

$(LEVEL_DIR)/place/$(LEVEL).odb: $(LEVEL_DIR)/place/inputs.sha256
	@echo "flow: $(LEVEL) placement"
	@rm -f $(RESULTS)/3_*
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-place > $(LOGS)/place.log 2>&1 \
	  || { tail -n 20 $(LOGS)/place.log; false; }
	@grep -E '^scan:' $(LOGS)/place.log
	$(call stage_check,place,3_place.odb,3_place.sdc)
	@cp $(RESULTS)/3_place.odb $@

# Views of the placed block for the level above, one corner a session
$(LEVEL_DIR)/views/inputs.sha256: $(LEVEL_DIR)/place/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/place/inputs.sha256 $(FLOW_REPO)/flow/scripts/partition_views.tcl,VIEW_CORNERS PNR_VERSION)

$(LEVEL_DIR)/views/$(LEVEL).lef: $(LEVEL_DIR)/views/inputs.sha256
	@echo "flow: $(LEVEL) views"
	@$(foreach corner,$(VIEW_CORNERS),$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_REPO)/flow/scripts/partition_views.tcl,views_$(corner)) \
	  CORNERS=$(corner) VIEWS_DIR=$(LEVEL_DIR)/views VIEWS_LEF=$(if $(filter $(corner),$(firstword $(VIEW_CORNERS))),1,0) \
	  > $(LOGS)/views_$(corner).log 2>&1 && grep 'views:' $(LOGS)/views_$(corner).log &&) true

# Worst paths of the placed level, for reading by hand
.PHONY: paths
paths: $(LEVEL_DIR)/place/$(LEVEL).odb
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_REPO)/flow/scripts/report_paths.tcl,paths) \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_DIR=$(LEVEL_DIR)/reports \
	  > $(LOGS)/paths.log 2>&1 || { tail -n 20 $(LOGS)/paths.log; false; }
	@grep 'report:' $(LOGS)/paths.log

FORCE:

endif
