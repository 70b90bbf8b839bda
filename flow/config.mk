# ORFS configuration of sbd_top on ASAP7

SBD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SBD_ROOT := $(abspath $(SBD_FLOW)/..)
export SBD_FLOW SBD_ROOT

export PLATFORM = asap7
export DESIGN_NAME = sbd_top
export DESIGN_NICKNAME = sbd
WORK_HOME ?= $(SBD_ROOT)/build/flow

# Sources
# The RTL list comes from design.json. Macro models are left out because
# Yosys would replace the Liberty black boxes with them, and the clock gate
# is swapped for its ICG view.
DESIGN_JSON ?= $(SBD_ROOT)/design.json
SBD_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SBD_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(SBD_ROOT)/,$(filter-out %/clock_gate.sv %/tie_high.sv %/tie_low.sv,$(foreach file,$(SBD_RTL),$(if $(findstring rtl/macros/,$(file)),,$(file))))) \
                       $(SBD_FLOW)/synth/clock_gate.v $(SBD_FLOW)/synth/tie_high.v $(SBD_FLOW)/synth/tie_low.v
export VERILOG_INCLUDE_DIRS = $(addprefix $(SBD_ROOT)/,$(SBD_INCLUDES))
ifneq ($(SEQ_ENTRIES),)
export VERILOG_TOP_PARAMS = SEQ_ENTRIES $(SEQ_ENTRIES)
endif
export SDC_FILE = $(SBD_FLOW)/constraints/func.sdc

# Macros
SBD_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SBD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SBD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is allowed where
# a path needs it, up to the specification's share of cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraint variables read by the SDC
# The flow leaves scan_en free so that shift paths get hold repair, and
# repairs hold and data slew to the B0 figures, so that the B0 ECO starts
# from a database that already meets most of them.
export SCAN_EN_FREE = 1
export MAX_DATA_TRANSITION = 100
export HOLD_UNCERTAINTY = 10

# Reports
# Sign-off judges the layout, and the stock metrics report takes about
# four minutes a stage at this size.
export SKIP_REPORT_METRICS = 1

# Synthesis
# The block is one flat level. The stock adder map (FAx1, HAxp5) is slow at
# this clock, so adders stay with Yosys and ABC runs the speed script.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export CORE_UTILIZATION_TARGET = 52
export DIE_ASPECT_RATIO = 4
export CORE_MARGIN = 1.35
# Core of the RTL freeze (release 1.0), kept by every later netlist
export SBD_CORE_SIZE = 356.616 87.210
# Pin places of the RTL freeze, from the pin orders handed over then
export SBD_PIN_ORDER_DIR = $(SBD_ROOT)/doc
export PRE_FLOORPLAN_TCL = $(SBD_FLOW)/scripts/floorplan.tcl
export FOOTPRINT_TCL = $(SBD_FLOW)/scripts/io_placement.tcl
export MACRO_PLACEMENT_TCL = $(SBD_FLOW)/scripts/macro_placement.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SBD_FLOW)/scripts/pdn.tcl

# Placement
# The first router pass of the third pass left 22,161 violations, 58% of
# them on M2, and their count per 10 um window followed the window's cell
# density (38 a window below 40%, 325 at 50 to 60%, 789 at 71%), while the
# east end stood empty. One site of padding on each side of every cell
# leaves M1 and M2 room for pin access between neighbours, and the lower
# density spreads the control column into the space that the upright
# record macros left.
export PLACE_DENSITY = 0.58
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SBD_FLOW)/scripts/pin_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(SBD_FLOW)/scripts/global_place_post.tcl
export SCAN_CHAINS = 12

# Spare cells
# Groups of one recipe on a lattice over the standard-cell area: columns at
# most SBD_SPARE_PITCH um apart along the bank row and SBD_SPARE_CONTROL_PITCH
# um in the control ends, SBD_SPARE_LEVELS heights, each group packed into
# SBD_SPARE_GROUP_ROWS rows. A group whose SBD_SPARE_WINDOW um window is
# over SBD_SPARE_HOT_DENSITY of cell area or SBD_SPARE_HOT_PINS pins per
# um2 after global placement moves to a cooler window nearby, and so does
# one in a window of SBD_SPARE_ROUTER_HOT (column,row from the core's lower
# left corner). Those are the windows that kept more than 17 violations,
# the top tenth, after two iterations of a trial route of A0's placement,
# which the densities did not single out. Flop groups keep
# SBD_SPARE_FLOP_CLEARANCE um from the ungated port registers of their clock.
export SBD_SPARE_PITCH = 30
export SBD_SPARE_CONTROL_PITCH = 20
export SBD_SPARE_LEVELS = 3
export SBD_SPARE_GROUP_ROWS = 4
export SBD_SPARE_WINDOW = 10
export SBD_SPARE_HOT_DENSITY = 0.55
export SBD_SPARE_HOT_PINS = 13
export SBD_SPARE_MACRO_KEEPOUT = $(MACRO_ROWS_HALO_X)
export SBD_SPARE_FLOP_CLEARANCE = 8
export SBD_SPARE_ROUTER_HOT = 4,1 4,3 4,4 4,5 4,6 4,7 5,6 10,7 11,1 12,1 13,1 14,1 17,1 22,7 22,8 23,7 23,8 26,5 30,1

# Clock tree
# The SDC is sourced again once the tree is built, so that the port budgets
# count from the registers' real clock arrival. Timing repair then runs in
# the hook, on top of the flow's own hold margin for the gap to sign-off.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SBD_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(SBD_FLOW)/scripts/cts_post.tcl
export SBD_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
# Flow-only margins set in the tree hook (see there), from the first full
# pass's sign-off: leaf nets wider than this many um are cut in two, the
# paths between the trees get this many ps more hold uncertainty, and output
# ports this data slew limit in ps.
export SBD_LEAF_SPAN = 45
export SBD_CROSSING_HOLD_MARGIN = 30
export SBD_OUTPUT_TRANSITION = 60
export SETUP_SLACK_MARGIN = 10
# The enables of the output FIFOs' clock gates, which take rc_px_ready and
# rc_mi_ready, read 30 to 47 ps of setup slack at global route on tree D
# and 5.4 ps at sign-off, so the tree stage and global route repair to a
# wider margin.
export SBD_TREE_SETUP_MARGIN = 50
# Tree buffers above the leaves move to their loads only when farther than
# SBD_PARENT_REACH um. The clock report after each step of release 1.0's
# hook found that moving every buffer made the mean 60 ps later and spread
# the registers from 113 to 182 ps. Branches are then balanced to within
# SBD_BRANCH_BOUND ps of the clk mean at SS. The axi_clk mean is built to
# SBD_AXI_CLK_LEAD ps before the clk mean at SS, because the routed clk
# tree came out that much faster than the placement estimate, against the
# axi_clk chain (72 against 13 ps at SS on release 1.0).
export SBD_PARENT_REACH = 20
export SBD_BRANCH_BOUND = 15
export SBD_AXI_CLK_LEAD = 58

# Routing
# The global-route hook reports the worst clock-pin slew at TT and SS and
# the worst slew of every port group at SS, on global-route parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(SBD_FLOW)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SBD_FLOW)/scripts/grt_post.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
