# Implementation flow, synthesis to GDS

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
  csi_partition-place fils_csi fils_csi-synth fils_csi-floorplan fils_csi-place
all final: fils_csi
synth: csi_partition-synth fils_csi-synth
floorplan: fils_csi-floorplan

csi_partition-synth csi_partition-floorplan csi_partition-place:
	@+$(LEVEL_MAKE) LEVEL=csi_partition $(@:csi_partition-%=%)
csi_partition:
	@+$(LEVEL_MAKE) LEVEL=csi_partition views
fils_csi-synth:
	@+$(LEVEL_MAKE) LEVEL=fils_csi synth
fils_csi-floorplan: csi_partition fils_csi-synth
	@+$(LEVEL_MAKE) LEVEL=fils_csi floorplan
fils_csi-place: csi_partition fils_csi-synth
	@+$(LEVEL_MAKE) LEVEL=fils_csi place
fils_csi: csi_partition fils_csi-synth
	@+$(LEVEL_MAKE) LEVEL=fils_csi final
place: csi_partition-place fils_csi-place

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

# Stamp a stage's inputs by content, and touch the stamp only when they change: $(1) stamp, $(2) files, $(3) settings.
# The stage check reads a stage's database and changes nothing, so it is no input.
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

.PHONY: synth floorplan place cts grt route final views equiv clocks FORCE
synth: $(NETLIST)
floorplan: $(LEVEL_DIR)/floorplan/$(LEVEL).odb
place: $(LEVEL_DIR)/place/$(LEVEL).odb
cts: $(LEVEL_DIR)/cts/$(LEVEL).odb
grt: $(LEVEL_DIR)/grt/$(LEVEL).odb
route: $(LEVEL_DIR)/route/$(LEVEL).odb
final: $(LEVEL_DIR)/final/$(LEVEL).gds
views: $(LEVEL_DIR)/views/$(LEVEL).lef

# Synthesis
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SDC_FILE SYNTH_LIB_FILES SYNTH_BLACKBOXES SYNTH_LEAK_PRICE SYNTH_REBUILD SYNTH_EFFORT \
  SYNTH_CLOCK_GATE_CELL SYNTH_CLOCK_GATE_MIN_BITS SYNTH_CLOCK_GATE_EXCEPT FLOW_DONT_USE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SYNTH_VERSION
$(LEVEL_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(VERILOG_FILES) $(SDC_FILE) $(SDC_INCLUDES) $(SYNTH_LIB_FILES) $(TOOLS_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(NETLIST): $(LEVEL_DIR)/synth/inputs.sha256
	@echo "flow: $(LEVEL) synthesis"
	@mkdir -p $(LOGS)
	@rm -rf $(LEVEL_DIR)/synth/stages
	@SYNTH_OUTPUT=$@.tmp DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	  SYNTH_STAGES=$(LEVEL_DIR)/synth/stages NUM_CORES=$(NUM_CORES) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 \
	  || { tail -n 20 $(LOGS)/synth.log; false; }
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/synth.log; then \
	   echo "flow: $(LEVEL) synthesis has constraints that match nothing"; false; fi
	@grep 'synth:' $(LOGS)/synth.log
	@mv $@.tmp $@

# Floorplan: outline, pins, scan flops, macros, taps and grid
FLOORPLAN_SCRIPTS = $(PRE_FLOORPLAN_TCL) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) $(PRE_MACRO_PLACE_TCL) $(MACRO_PLACEMENT_TCL) \
  $(POST_MACRO_PLACE_TCL) $(PDN_TCL) $(POST_PDN_TCL)
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_PLACE_HALO MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V ASAP7_USE_VT CORNERS \
  FLOW_DONT_USE PNR_VERSION
$(LEVEL_DIR)/floorplan/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(SDC_FILE) $(SDC_INCLUDES) $(FLOORPLAN_SCRIPTS) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) \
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
PLACE_SCRIPTS = $(sort $(POST_GLOBAL_PLACE_TCL) $(FLOW_REPO)/flow/scripts/scan_stitch.tcl)
PLACE_SETTINGS = PLACE_DENSITY $(if $(PORT_BUFFER_CELL),PORT_BUFFER_CELL) $(if $(TEST_MODE_HELD),TEST_MODE_HELD) SCAN_CHAINS SCAN_CLOCK_SOURCES SCAN_ASYNC_SOURCES TNS_END_PERCENT \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
$(LEVEL_DIR)/place/inputs.sha256: $(LEVEL_DIR)/floorplan/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/floorplan/inputs.sha256 $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

$(LEVEL_DIR)/place/$(LEVEL).odb: $(LEVEL_DIR)/place/inputs.sha256
	@echo "flow: $(LEVEL) placement"
	@rm -f $(RESULTS)/3_*
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-place > $(LOGS)/place.log 2>&1 \
	  || { tail -n 20 $(LOGS)/place.log; false; }
	@grep -E '^(scan|ports):' $(LOGS)/place.log
	$(call stage_check,place,3_place.odb,3_place.sdc)
	@cp $(RESULTS)/3_place.odb $@

# Clock tree, with timing repair against the built tree
CTS_SCRIPTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FORWARD_CLOCK_TCL) $(FLOW_SDC) $(SDC_INCLUDES) $(FLOW_REPO)/flow/scripts/clock_groups.tcl $(PARTITION_LATENCY)
CTS_SETTINGS = PNR_CTS_ARGS CTS_BUF_LIST MEMORY_CLOCK_BUFFERS PORT_REGISTER_TOLERANCE PORT_REGISTER_RADIUS PORT_REGISTER_LEAF_LOAD FORWARD_DELAY_CELL FORWARD_PHASE_TARGET FORWARDED_CLOCKS PARTITION_CLOCK_TOLERANCE SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT
$(LEVEL_DIR)/cts/inputs.sha256: $(LEVEL_DIR)/place/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/place/inputs.sha256 $(CTS_SCRIPTS),$(CTS_SETTINGS))

$(LEVEL_DIR)/cts/$(LEVEL).odb: $(LEVEL_DIR)/cts/inputs.sha256
	@echo "flow: $(LEVEL) clock tree"
	@rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-cts > $(LOGS)/cts.log 2>&1 \
	  || { tail -n 20 $(LOGS)/cts.log; false; }
	@grep -E '^tree:' $(LOGS)/cts.log
	$(call stage_check,cts,4_cts.odb,4_cts.sdc)
	@cp $(RESULTS)/4_cts.odb $@

# Global routing, with repair on its parasitics
GRT_SCRIPTS = $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
GRT_SETTINGS = GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
$(LEVEL_DIR)/grt/inputs.sha256: $(LEVEL_DIR)/cts/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/cts/inputs.sha256 $(GRT_SCRIPTS),$(GRT_SETTINGS))

$(LEVEL_DIR)/grt/$(LEVEL).odb: $(LEVEL_DIR)/grt/inputs.sha256
	@echo "flow: $(LEVEL) global routing"
	@rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-grt > $(LOGS)/grt.log 2>&1 \
	  || { tail -n 20 $(LOGS)/grt.log; false; }
	@grep -E 'Total overflow|Final congestion' $(LOGS)/grt.log | tail -n 2
	$(call stage_check,grt,5_1_grt.odb,5_1_grt.sdc)
	@cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing, timing repair on the routed wires, and fillers. The count of the
# router's DRC violations is kept for CI, which fails on it unless it is listed.
ROUTE_SCRIPTS = $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(FLOW_REPO)/flow/scripts/route_eco.tcl
ROUTE_SETTINGS = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM ECO_ROUNDS ECO_REPAIR_AFTER_HOLD
$(LEVEL_DIR)/route/inputs.sha256: $(LEVEL_DIR)/grt/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/grt/inputs.sha256 $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS))

$(LEVEL_DIR)/route/$(LEVEL).odb: $(LEVEL_DIR)/route/inputs.sha256
	@echo "flow: $(LEVEL) detailed routing"
	@rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-5_2_route > $(LOGS)/route.log 2>&1 \
	  || { tail -n 20 $(LOGS)/route.log; false; }
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_REPO)/flow/scripts/route_eco.tcl,route_eco) \
	  > $(LOGS)/route_eco.log 2>&1 || { tail -n 20 $(LOGS)/route_eco.log; false; }
	@grep '^eco:' $(LOGS)/route_eco.log
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-5_3_fillcell do-5_route do-5_route.sdc >> $(LOGS)/route.log 2>&1 \
	  || { tail -n 20 $(LOGS)/route.log; false; }
	@mkdir -p $(LEVEL_DIR)/route
	@grep -c '^violation type' $(WORK)/reports/$(PLATFORM)/$(LEVEL)/base/5_route_drc.rpt > $(LEVEL_DIR)/route/drc_count || true
	@echo "route: $$(cat $(LEVEL_DIR)/route/drc_count) router DRC violations"
	@cp $(WORK)/reports/$(PLATFORM)/$(LEVEL)/base/5_route_drc.rpt $(LEVEL_DIR)/route/drc.rpt
	$(call stage_check,route,5_route.odb,5_route.sdc)
	@cp $(RESULTS)/5_route.odb $@

# Final report, netlist and GDS
FINAL_SETTINGS = GDS_ALLOW_EMPTY ADDITIONAL_GDS
$(LEVEL_DIR)/final/inputs.sha256: $(LEVEL_DIR)/route/$(LEVEL).odb FORCE
	$(call stamp,$@,$(LEVEL_DIR)/route/inputs.sha256 $(PRE_FINAL_REPORT_TCL) $(ADDITIONAL_GDS),$(FINAL_SETTINGS))

$(LEVEL_DIR)/final/$(LEVEL).gds: $(LEVEL_DIR)/final/inputs.sha256
	@echo "flow: $(LEVEL) GDS"
	@rm -f $(RESULTS)/6_*
	@$(call ORFS_RUN,$(DESIGN_CONFIG),$(WORK)) do-finish do-gds > $(LOGS)/final.log 2>&1 \
	  || { tail -n 20 $(LOGS)/final.log; false; }
	$(call stage_check,final,6_final.odb,6_final.sdc)
	@cp $(RESULTS)/6_final.def $(LEVEL_DIR)/final/$(LEVEL).def
	@cp $(RESULTS)/6_final.v $(LEVEL_DIR)/final/$(LEVEL).v
	@cp $(RESULTS)/6_final.odb $(LEVEL_DIR)/final/$(LEVEL).odb
	@cp $(RESULTS)/6_final.gds $@

# Views of the routed block for the level above, one corner a session
$(LEVEL_DIR)/views/inputs.sha256: $(LEVEL_DIR)/final/$(LEVEL).gds FORCE
	$(call stamp,$@,$(LEVEL_DIR)/final/inputs.sha256 $(FLOW_REPO)/flow/scripts/partition_views.tcl \
	  $(FLOW_REPO)/flow/scripts/clock_groups.tcl,VIEW_CORNERS PNR_VERSION)

$(LEVEL_DIR)/views/$(LEVEL).lef: $(LEVEL_DIR)/views/inputs.sha256
	@echo "flow: $(LEVEL) views"
	@$(foreach corner,$(VIEW_CORNERS),$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_REPO)/flow/scripts/partition_views.tcl,views_$(corner)) \
	  CORNERS=$(corner) VIEWS_DIR=$(LEVEL_DIR)/views VIEWS_LEF=$(if $(filter $(corner),$(firstword $(VIEW_CORNERS))),1,0) \
	  > $(LOGS)/views_$(corner).log 2>&1 && grep 'views:' $(LOGS)/views_$(corner).log &&) true

# Equivalence of the routed netlist against the RTL
equiv: $(LEVEL_DIR)/final/$(LEVEL).gds
	@echo "flow: $(LEVEL) equivalence"
	@NUM_CORES=$(NUM_CORES) SYNTH_STAGES=$(LEVEL_DIR)/synth/stages $(EQUIV_RUN) $(LEVEL) $(LEVEL_DIR)/final/$(LEVEL).v \
	  $(LEVEL_DIR)/equiv > $(LOGS)/equiv.log 2>&1 || { tail -n 20 $(LOGS)/equiv.log; false; }
	@grep 'equiv:' $(LOGS)/equiv.log

# Insertion delay and skew of the routed level, one corner a session; the top's
# link registers are also held to the partition's port registers
CLOCK_PARTITION_DIR = $(if $(filter fils_csi,$(LEVEL)),REPORT_PARTITION_DIR=$(BUILD_DIR)/csi_partition/reports/clocks)
clocks: $(LEVEL_DIR)/final/$(LEVEL).gds
	@echo "flow: $(LEVEL) clock report"
	@failed=0; $(foreach corner,$(CORNERS),$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_REPO)/flow/scripts/clock_report.tcl,clocks_$(corner)) \
	  CORNERS=$(corner) REPORT_DIR=$(LEVEL_DIR)/reports/clocks $(CLOCK_PARTITION_DIR) \
	  > $(LOGS)/clocks_$(corner).log 2>&1 || { tail -n 20 $(LOGS)/clocks_$(corner).log; failed=1; }; \
	  grep '^clock:' $(LOGS)/clocks_$(corner).log;) test $$failed = 0

# Worst paths of a saved stage, for reading by hand
STAGE ?= place
STAGE_DATABASE = $(word 2,$(subst :, ,$(filter $(STAGE):%,place:3_place cts:4_cts grt:5_1_grt route:5_route final:6_final)))
.PHONY: paths
paths:
	@test -n "$(STAGE_DATABASE)" || { echo "flow: STAGE is one of place cts grt route final"; false; }
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_REPO)/flow/scripts/report_paths.tcl,paths) \
	  REPORT_STAGE=$(STAGE) REPORT_ODB=$(STAGE_DATABASE).odb REPORT_SDC=$(STAGE_DATABASE).sdc REPORT_DIR=$(LEVEL_DIR)/reports \
	  > $(LOGS)/paths.log 2>&1 || { tail -n 20 $(LOGS)/paths.log; false; }
	@grep 'report:' $(LOGS)/paths.log

# One script of one's own on the level's work folder, for reading a database by hand
.PHONY: probe
probe:
	@test -f "$(PROBE_SCRIPT)" || { echo "flow: PROBE_SCRIPT names no file"; false; }
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(abspath $(PROBE_SCRIPT)),probe) > $(LOGS)/probe.log 2>&1 \
	  || { tail -n 20 $(LOGS)/probe.log; false; }
	@grep '^probe:' $(LOGS)/probe.log

FORCE:

endif
