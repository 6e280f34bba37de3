# Tool command lines

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Versions go into the stage stamps, so a new tool restarts the flow
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>&1 | head -n 1)
PNR_VERSION := $(shell $(PNR_EXE) --version 2>&1 | head -n 1)

# Synthesis of one level, with the level's settings in the environment
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Tree builder options of laypnr. Without -max_skew it spends skew on timing, which
# spread the top's port registers over 290 ps, and without -no_tree_balance it
# delays one clock's tree to the latency of another that it crosses into. The
# level's CTS_BUF_LIST names the cells, and its CTS_SINK_SLEW, where set, limits the clock
# slew at the registers (without it the tree builder fills leaf clusters up to 64 registers).
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -no_tree_balance \
  $(if $(CTS_SINK_SLEW),-max_sink_slew $(CTS_SINK_SLEW) )-buf_list {$(CTS_BUF_LIST)}

# The ORFS stages of one level, run by laypnr: $(1) config, $(2) work folder
ORFS_RUN = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" CTS_ARGS="$(PNR_CTS_ARGS)"

# One script on a stage's database: $(1) config, $(2) work folder, $(3) script, $(4) log name
ORFS_SCRIPT = $(call ORFS_RUN,$(1),$(2)) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4)

# Warnings of laypnr and gatesyn for a constraint that names nothing
UNMATCHED_CONSTRAINT = \[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)|\[SDC-002\]

# Warnings of laypnr on timing a netlist from its views: nets that the SPEF lacks or
# names otherwise (laypnr then finds them by their pins, OpenSTA drops them), and
# cells with no module or no Liberty
READBACK_WARNING = \[WARNING (STA-3366|STA-3499|STA-0198|ORD-2011)\]

# Equivalence of a netlist against the RTL: LEVEL NETLIST WORK_DIR
EQUIV_RUN = $(TOOLS_DIR)/equiv.sh

# Simulation
SIM_RUN = poppy sim
