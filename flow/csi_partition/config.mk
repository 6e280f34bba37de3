# csi_partition

ifndef FLOW_REPO
export FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif
FLOW_SCRIPTS = $(FLOW_REPO)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = csi_partition
export DESIGN_NICKNAME = csi_partition

# Sources and constraints
DESIGN_JSON = $(FLOW_REPO)/designs/csi_partition.json
export VERILOG_FILES ?= $(addprefix $(FLOW_REPO)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE ?= $(FLOW_REPO)/constraints/csi_partition.sdc

# Libraries: slow corner for synthesis, slow and fast for layout, all three for the views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_CORNERS = slow typical fast
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_LEAK_PRICE = 0.04
# Clock gates on every enabled register bank of 8 bits or more, their test
# enables tied to test_mode after the floorplan (scan_swap.tcl)
export SYNTH_CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS = 8

# Floorplan
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/partition_outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keep_cells.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.68
# Stitch the chains, then buffer the ports left bare: chain 0 ended on a flop whose
# output also feeds logic, and scan_out[0] had no buffer (sign-off electrical, R28)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export SCAN_CHAINS = core_clk:0-7
export SCAN_CLOCK_SOURCES = core_clk=core_clk
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree of LVT buffers, memories on the register tree, repair against the built tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
# BUFx12f alone: with the smaller buffers in the list, one half of the tree ran through BUFx10s at
# 34 to 37 ps a stage against 25 to 31, and its port registers ended 25.7 ps after their routed mean,
# 32.1 ps from the earliest against the 30 allowed (run R35). The tree builder's estimate saw 16 ps.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Clock slew at the registers, ps at the slow corner, where the tree is built. Without a
# limit the dense register file saw 76 ps at the typical corner, against 60 (run R26);
# 75 ps here, aimed at 60, gave 8 ps less slack lost in the tree (run R27).
export CTS_SINK_SLEW = 75
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
# Each SRAM's clock pin on a buffer of its own: on register leaves they slowed them to
# 153 ps of slew at the slow corner, and 73 ps at the typical one on 184 pins (run R27)
export MEMORY_CLOCK_BUFFERS = 1
# Port registers more than 8 ps from their mean after the tree go to a leaf within 30 um whose
# registers arrive within 4 ps of it and that drives fewer than 48 pins (cts_finish.tcl)
export PORT_REGISTER_TOLERANCE = 8
export PORT_REGISTER_RADIUS = 30
export PORT_REGISTER_LEAF_LOAD = 48
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# Setup slack, ps, that an output port must have to take a hold delay cell
export ECO_HOLD_SETUP_ROOM = 30
export ECO_ROUNDS = 2
export SETUP_SLACK_MARGIN = 0

# Routing and GDS, the memories have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Drop analysis belongs to sign-off
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
