# Murter-RRM block settings for the ORFS stages

export PLATFORM = asap7
export DESIGN_NAME = murter_rrm
export DESIGN_NICKNAME = murter_rrm

export FLOW_DIR ?= $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_DIR)murter_rrm.sdc
export BLOCK_SDC = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 904

# Floorplan
# Outline fixed at RTL freeze: a 2:1 core at 52 % utilization, with margins of 4.32 um east and west and
# 2.16 um north and south, so the die is 2:1 as well (doc/spec.rst, Floorplan)
export DIE_AREA = 0 0 264.06 132.03
export CORE_AREA = 4.32 2.16 259.74 129.87
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)m7_reserve.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)place_fanout.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)padding.tcl
export TNS_END_PERCENT = 100
# Repair slew and capacitance to 20 % inside the limits, because the extracted layout's slew rose up
# to 22 % over the estimate (0.391 ns against 0.32 ns on a pass-through flop)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# BUFx12 with M5 clock wires gives a shallower tree than the builder's default of BUFx24 everywhere
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl

# Routing
export FASTROUTE_TCL = $(FLOW_DIR)route_layers.tcl
# The kit has no antenna rules, so neither router stage repairs antennas
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_guides.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)padding.tcl

# Reports
# The stock per-stage metrics time paths from every input, and those through the clock gates'
# test enable do not end, so each stage writes its own report instead.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_pre.tcl

# GDS
# The kit ships no layout for the fakeram macros, so the GDS holds them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*
