FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR ?= $(PROJECT_DIR)/views

# DESIGN
export DESIGN_NAME = havelock_tdr
export DESIGN_NICKNAME = havelock_tdr
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# Cells in LVT first, with RVT and SLVT beside it. The memories have one
# typical view, which serves every corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MEMORY_NAMES = fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
MEMORY_LIBS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
                         $(VIEWS_DIR)/aging_monitor.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(VIEWS_DIR)/aging_monitor_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(VIEWS_DIR)/aging_monitor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(VIEWS_DIR)/aging_monitor_ff.lib
# Neither the memories nor the monitor have a layout of their own.
export GDS_ALLOW_EMPTY = fake.*|aging_monitor

# FLOORPLAN
# Core 378 x 301.32 um (7,000 sites by 1,116 rows), 1:1.25, inside a margin
# of 2.16 um, a multiple of both the site and the row. The first synthesis
# gave 75,165 um2 of cells, taps and macros, 66.0% of this core.
export CORE_AREA = 2.16 2.16 380.16 303.48
export DIE_AREA = 0 0 382.32 305.64
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_constraints.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_constraints.tcl
# Timing-driven placement may drop a port's buffer; this puts it back.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PLACE_DENSITY = 0.60
# Timing-driven placement keeps none of its trial sizes, which added 12% to
# the netlist's cell area before any repair; the setup repair after detailed
# placement sizes the cells.
export GPL_KEEP_OVERFLOW = 0
export OR_SEED = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_outputs.tcl

# CLOCK TREE
# Strong LVT buffers alone, so that every leaf keeps the clock's polarity for
# the macros that hang on it. Timing is repaired in POST_CTS_TCL, once the
# constraints are read again against the tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
# A net of the scan enable tree with more loads than this means that the
# tree is missing; the repaired tree's widest net had 73.
export SCAN_ENABLE_MAX_FANOUT = 200
export SCAN_ENABLE_SLEW_MARGIN = 20
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# TIMING REPAIR
# Margins in ps, kept at every repair from the tree on. Global-route
# estimates came out up to 13 ps optimistic for hold against extraction,
# and sign-off read setup up to 7 ps worse than the flow's extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The placement steps drop SETUP_SLACK_MARGIN, so the setup repair after
# detailed placement takes it under a name of its own.
export PLACE_SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN)

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl

# ECO
# On extracted wires, with the cuts' resistance and the port budgets counted
# by corner as sign-off counts them, the flow's FF hold came within 0.54 ps
# of sign-off's (runs/hold_agreement.rst), so this is a margin alone.
export ECO_HOLD_SLACK_MARGIN = 6
# The ECO's slew repair is for the scan enable tree, whose nets were kept
# since placement; 5% keeps its last pins clear of the limit on extracted
# wires without touching nets that sign-off passes by more.
export ECO_SLEW_MARGIN = 5
