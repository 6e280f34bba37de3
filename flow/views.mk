# Hand-off views of the routed levels

NUM_CORES ?= 4
VIEWS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BUILD_DIR ?= $(VIEWS_REPO)/build

ifeq ($(LEVEL),)

# Both levels, the partition first, since the top's GDS and timing take its views
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(VIEWS_REPO)/flow/views.mk NUM_CORES=$(NUM_CORES) BUILD_DIR=$(BUILD_DIR)

.PHONY: all csi_partition fils_csi
all: fils_csi
csi_partition:
	@+$(VIEWS_MAKE) LEVEL=$@
fils_csi: csi_partition
	@+$(VIEWS_MAKE) LEVEL=$@

else

# One level, with the flow's settings
include $(VIEWS_REPO)/flow/flow.mk
.DEFAULT_GOAL := handoff
.PHONY: handoff readback lefs

HANDOFF := $(LEVEL_DIR)/handoff
HANDOFF_WORK := $(LEVEL_DIR)/handoff_work
HANDOFF_CORNERS = slow typical fast
FINAL_ODB := $(LEVEL_DIR)/final/$(LEVEL).odb

# Typical libraries where the level names none, from the platform's cells and
# the slow corner's macro views under their typical names
export TYPICAL_LIB_FILES ?= $(TC_NLDM_LIB_FILES) $(patsubst %_ss.lib,%_tt.lib,$(patsubst %_slow.lib,%_typical.lib, \
  $(filter-out $(WC_NLDM_LIB_FILES),$(SLOW_LIB_FILES))))
LIBS_slow = $(SLOW_LIB_FILES)
LIBS_typical = $(TYPICAL_LIB_FILES)
LIBS_fast = $(FAST_LIB_FILES)

# Swap a block's views in this level's lists for the block's hand-off copies
BUILD_ROOT := $(abspath $(BUILD_DIR))
handoff_copy = $(foreach file,$(abspath $(1)),$(if $(filter $(BUILD_ROOT)/%,$(file)),$(BUILD_ROOT)/$(firstword \
  $(subst /, ,$(patsubst $(BUILD_ROOT)/%,%,$(file))))/handoff/$(notdir $(file)),$(file)))

# Modes of the level's sign-off configuration, each as name=file,file
SIGNOFF_MODES := $(shell python3 -c 'import sys, tomllib; print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) \
  for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(FLOW_REPO)/signoff/$(LEVEL).toml)
MODES = $(foreach mode,$(SIGNOFF_MODES),$(firstword $(subst =, ,$(mode))))
comma := ,
mode_files = $(subst $(comma), ,$(lastword $(subst =, ,$(filter $(1)=%,$(SIGNOFF_MODES)))))
MODE_SDCS = $(sort $(foreach mode,$(MODES),$(call mode_files,$(mode))))

VIEW_FILES = $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).lef $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib $(HANDOFF)/$(LEVEL)_$(corner).spef) \
  $(addprefix $(HANDOFF)/,$(MODE_SDCS)) $(foreach mode,$(MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc) \
  $(patsubst $(FLOW_REPO)/%,$(HANDOFF)/%,$(SDC_INCLUDES))

# Tcl files that the constraints source beside them
SDC_INCLUDES = $(wildcard $(FLOW_REPO)/constraints/*.tcl)

handoff: readback

# The flow's rules for its GDS and LEF would check every stage again, so nothing here
# names those files as a prerequisite. The database stands for the GDS, which the
# flow's last step writes with it, and the first Liberty view for the LEF.
$(FINAL_ODB):
	@echo "views: $(LEVEL) has no routed database $@, run the layout flow first"; false

ifdef VIEW_CORNERS

# Copy the views that the flow wrote for the level above
$(HANDOFF)/$(LEVEL)_%.lib: $(LEVEL_DIR)/views/$(LEVEL)_%.lib
	@mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF)/$(LEVEL).lef: $(LEVEL_DIR)/views/$(LEVEL)_$(firstword $(VIEW_CORNERS)).lib
	@mkdir -p $(@D)
	cp -p $(LEVEL_DIR)/views/$(LEVEL).lef $@

CORNER_VIEWS = $(HANDOFF)/$(LEVEL)_%.spef
NETLIST_VIEWS = $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL)_physical.v
WRITE_MODEL = 0

else

CORNER_VIEWS = $(HANDOFF)/$(LEVEL)_%.spef $(HANDOFF)/$(LEVEL)_%.lib
NETLIST_VIEWS = $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL)_physical.v $(HANDOFF)/$(LEVEL).lef
WRITE_MODEL = 1

endif

# Strip the driving cells from the timing model's constraints, because write_timing_model
# would count the input driver into every arc and set_drive 0 does not override it
MODEL_SDC_DIR = $(HANDOFF_WORK)/constraints
MODEL_SDCS = $(patsubst $(FLOW_REPO)/constraints/%,$(MODEL_SDC_DIR)/%,$(wildcard $(FLOW_REPO)/constraints/$(LEVEL).*sdc) \
  $(SDC_INCLUDES))
$(MODEL_SDC_DIR)/%.sdc: $(FLOW_REPO)/constraints/%.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@
$(MODEL_SDC_DIR)/%.tcl: $(FLOW_REPO)/constraints/%.tcl
	@mkdir -p $(@D)
	@cp -p $< $@

# Write the parasitics, and the timing model where the flow wrote none, one corner a session
$(CORNER_VIEWS): $(FINAL_ODB) $(FLOW_SCRIPTS)/write_views.tcl $(if $(filter 1,$(WRITE_MODEL)),$(MODEL_SDCS))
	@echo "views: $(LEVEL) $* corner"
	@mkdir -p $(LOGS)
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_SCRIPTS)/write_views.tcl,handoff_$*) CORNERS=$* \
	  HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) HANDOFF_TIMING_MODEL=$(WRITE_MODEL) \
	  HANDOFF_SDC=$(MODEL_SDC_DIR)/$(notdir $(SDC_FILE)) > $(LOGS)/handoff_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/handoff_$*.log; false; }
	@grep '^views:' $(LOGS)/handoff_$*.log

# Write both netlists, and the abstract where the flow wrote none
$(NETLIST_VIEWS) &: $(FINAL_ODB) $(FLOW_SCRIPTS)/write_netlists.tcl
	@echo "views: $(LEVEL) netlists"
	@mkdir -p $(LOGS)
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_SCRIPTS)/write_netlists.tcl,handoff_netlists) \
	  CORNERS=$(firstword $(HANDOFF_CORNERS)) HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_LEF=$(WRITE_MODEL) > $(LOGS)/handoff_netlists.log 2>&1 \
	  || { tail -n 20 $(LOGS)/handoff_netlists.log; false; }
	@grep '^views:' $(LOGS)/handoff_netlists.log

ifeq ($(strip $(ADDITIONAL_GDS)),)

# Copy the flow's GDS, whose memories stay empty until the level above merges them
$(HANDOFF)/$(LEVEL).gds: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp -p $(LEVEL_DIR)/final/$(LEVEL).gds $@

else

# Merge the blocks' hand-off GDS, and an abstract from its LEF for every macro without layout
BLOCK_GDS = $(call handoff_copy,$(ADDITIONAL_GDS))
BLOCK_LEVELS = $(basename $(notdir $(BLOCK_GDS)))
block_lefs = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_REPO)/flow/views.mk LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) lefs)
$(HANDOFF)/$(LEVEL).gds: $(FINAL_ODB) $(BLOCK_GDS) $(FLOW_REPO)/scripts/merge_gds.py
	@echo "views: $(LEVEL) GDS merge"
	@mkdir -p $(@D) $(LOGS)
	@python3 $(FLOW_REPO)/scripts/merge_gds.py --layout $(LEVEL_DIR)/final/$(LEVEL).gds --blocks $(BLOCK_GDS) \
	  --abstracts $(sort $(filter-out $(BUILD_ROOT)/%,$(abspath $(ADDITIONAL_LEFS)) $(foreach level,$(BLOCK_LEVELS),$(call block_lefs,$(level))))) \
	  --tech $(PLATFORM_DIR)/KLayout/$(PLATFORM).lyt --output $@.tmp > $(LOGS)/handoff_gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/handoff_gds.log; rm -f $@.tmp; false; }
	@grep '^views:' $(LOGS)/handoff_gds.log
	@mv $@.tmp $@

endif

# Macro LEFs of the level, for the GDS merge of the level above
lefs:
	@echo $(ADDITIONAL_LEFS)

# Copy the constraints of each mode, and write an SDC that reads them in the sign-off's order
$(HANDOFF)/constraints/%.sdc: $(FLOW_REPO)/constraints/%.sdc
	@mkdir -p $(@D)
	cp -p $< $@
$(HANDOFF)/constraints/%.tcl: $(FLOW_REPO)/constraints/%.tcl
	@mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF)/$(LEVEL)_%.sdc: $(FLOW_REPO)/signoff/$(LEVEL).toml
	@mkdir -p $(@D)
	@{ echo "# $(LEVEL) $* mode, written by flow/views.mk from signoff/$(LEVEL).toml"; \
	   $(foreach file,$(call mode_files,$*),echo 'source [file join [file dirname [info script]] $(file)]';) } > $@

# Read every view back: the files, the physical netlist, and each mode at each corner
# against the corner's Liberty, the blocks' hand-off copies among them, and the corner's SPEF
READBACK := $(HANDOFF_WORK)/readback
READBACK_LEFS = $(TECH_LEF) $(SC_LEF) $(call handoff_copy,$(ADDITIONAL_LEFS))
check_views = python3 $(FLOW_REPO)/scripts/check_views.py $(1) --level $(LEVEL) --corners $(HANDOFF_CORNERS) --modes $(MODES)
readback: $(VIEW_FILES)
	@echo "views: $(LEVEL) read-back"
	@test -n "$(MODES)" || { echo "views: no modes read from signoff/$(LEVEL).toml"; false; }
	@rm -rf $(READBACK)
	@mkdir -p $(READBACK) $(LOGS)
	@$(call check_views,files) --views $(HANDOFF) $(if $(ADDITIONAL_GDS),,--allow-empty '$(GDS_ALLOW_EMPTY)')
	@echo "views: $(LEVEL) physical netlist"
	@$(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_SCRIPTS)/read_netlist.tcl,readback_physical) \
	  READBACK_NETLIST=$(HANDOFF)/$(LEVEL)_physical.v READBACK_LIBS="$(call handoff_copy,$(LIBS_slow))" \
	  READBACK_LEFS="$(READBACK_LEFS)" READBACK_RESULT=$(READBACK)/physical.txt \
	  > $(LOGS)/readback_physical.log 2>&1 || { tail -n 20 $(LOGS)/readback_physical.log; \
	    echo "views: $(LEVEL) physical netlist read-back failed, log $(LOGS)/readback_physical.log"; false; }
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),echo "views: $(LEVEL) $(mode) mode at $(corner)"; \
	  $(call ORFS_SCRIPT,$(DESIGN_CONFIG),$(WORK),$(FLOW_SCRIPTS)/read_views.tcl,readback_$(mode)_$(corner)) \
	  READBACK_CORNER=$(corner) READBACK_MODE=$(mode) READBACK_LIBS="$(call handoff_copy,$(LIBS_$(corner)))" \
	  READBACK_LEFS="$(READBACK_LEFS)" READBACK_DIR=$(HANDOFF) READBACK_RESULT=$(READBACK)/$(mode)_$(corner).txt \
	  > $(LOGS)/readback_$(mode)_$(corner).log 2>&1 || { tail -n 20 $(LOGS)/readback_$(mode)_$(corner).log; \
	    echo "views: $(LEVEL) $(mode) $(corner) read-back failed, log $(LOGS)/readback_$(mode)_$(corner).log"; false; }; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)|$(READBACK_WARNING)' $(LOGS)/readback_$(mode)_$(corner).log; then \
	    echo "views: $(LEVEL) $(mode) $(corner) read-back names what the views lack"; false; fi;)) true
	@$(call check_views,results) --results $(READBACK)

endif
