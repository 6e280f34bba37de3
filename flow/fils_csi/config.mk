# fils_csi

ifndef FLOW_REPO
export FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif
FLOW_SCRIPTS = $(FLOW_REPO)/flow/scripts
PARTITION_VIEWS ?= $(or $(BUILD_DIR),$(FLOW_REPO)/build)/csi_partition/views

export PLATFORM = asap7
export DESIGN_NAME = fils_csi
export DESIGN_NICKNAME = fils_csi

# Sources and constraints, the partitions come in as hard macros
DESIGN_JSON = $(FLOW_REPO)/design.json
export VERILOG_FILES ?= $(addprefix $(FLOW_REPO)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE ?= $(FLOW_REPO)/constraints/fils_csi.flow.sdc
# Constraint files that the flow's SDC sources, stamped with it
SDC_INCLUDES = $(FLOW_REPO)/constraints/fils_csi.sdc $(FLOW_REPO)/constraints/clock_reference.tcl \
               $(PARTITION_BUDGET_SDC) $(FLOW_REPO)/flow/scripts/partition_budget_arcs.tcl
# The partitions' budgets, which the flow holds the link paths to after the tree
export PARTITION_BUDGET_SDC = $(FLOW_REPO)/constraints/csi_partition.sdc
export SYNTH_BLACKBOXES = csi_partition

# Libraries: slow corner for synthesis, slow and fast for layout
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(FLOW_REPO)/views/core_pll.lef \
                         $(PARTITION_VIEWS)/csi_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(FLOW_REPO)/views/core_pll_ss.lib $(PARTITION_VIEWS)/csi_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(FLOW_REPO)/views/core_pll_ff.lib $(PARTITION_VIEWS)/csi_partition_fast.lib
export SYNTH_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FLOW_REPO)/views/core_pll_ss.lib
export SYNTH_LEAK_PRICE = 0.04
# Clock gates on every enabled register bank of 8 bits or more, their test
# enables tied to test_mode after the floorplan (scan_swap.tcl)
export SYNTH_CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS = 8
# Banks that the RTL gates itself, because synthesis keeps a multiplexer for
# an enable that is late or crosses a timing exception
# The equivalence check cuts the core clock at the lock gate's output, so that
# the inferred gates behind it stand on a clock input of their own
export EQUIV_CLOCK_CUT = u_clock_reset.u_lock_gate.u_cell/GCLK
export SYNTH_CLOCK_GATE_EXCEPT = u_link*.result_* u_beam_select.best_* u_beam_select.kept_* \
  u_pll_control.shift_word* u_pll_control.settings* u_pll_control.pll_* u_pll_control.bypass_q*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keep_cells.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export CORE_MARGIN = 2.16
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_bumps.tcl

# Routing layers, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
# Input port nets stay as buffered, out of repair's reach (place_finish.tcl)
export KEEP_PORT_NETS = 1
export TEST_MODE_HELD = 1
export SCAN_CHAINS = core_clk:32-37 fe_clk:38 ref_clk:39
export SCAN_CLOCK_SOURCES = core_clk=u_pll/clk_out fe_clk=fe_clk ref_clk=ref_clk
export SCAN_ASYNC_SOURCES = u_pll/lock
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree of LVT buffers, memories on the register tree, repair against the built tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export MEMORY_CLOCK_BUFFERS = 1
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export FORWARD_DELAY_CELL = BUFx2_ASAP7_75t_R
export FORWARD_CLOCK_TCL = $(FLOW_SCRIPTS)/forward_clocks.tcl
export FORWARD_PHASE_TARGET = 15
export FORWARDED_CLOCKS = clk_out_north:chest_ clk_out_east:csi_
export FORWARDED_CLOCK_TOLERANCE = 30
export PARTITION_LATENCY = $(PARTITION_VIEWS)/csi_partition_slow.latency
# A partition's clock pin is delayed until its link registers arrive less than this after
# its port registers. Routing then delays the pin against the link registers by 15 to 31 ps
# more than the placement estimate of the tree step (runs R27 and R28), so the step stops
# short of the middle of the 30 ps window.
export PARTITION_CLOCK_TOLERANCE = 28
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# Setup slack, ps, that an output port must have to take a hold delay cell
export ECO_HOLD_SETUP_ROOM = 30
export ECO_ROUNDS = 2
export ECO_REPAIR_AFTER_HOLD = 1
export SETUP_SLACK_MARGIN = 0

# Global routing without its own repair: the repair for slew over the
# partitions added 4,700 buffers that the regions could not legalize, and the
# routed layout is repaired on extracted wires instead
export SKIP_INCREMENTAL_REPAIR = 1

# Routing and GDS, with the partition's layout merged in; the memories and the
# PLL are black boxes here
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/../final/csi_partition.gds
export GDS_ALLOW_EMPTY = fake.*|core_pll

# Drop analysis belongs to sign-off, which is given the bumps as sources
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
