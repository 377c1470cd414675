# isc_top flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = isc_top
export DESIGN_NICKNAME = isc_top
export PLATFORM = asap7

# Lane abstract
LANE_LEF ?= $(PROJECT_DIR)/build/isc_lane/abstract/isc_lane.lef
LANE_LIB_SLOW ?= $(PROJECT_DIR)/build/isc_lane/abstract/isc_lane_slow.lib
LANE_LIB_FAST ?= $(PROJECT_DIR)/build/isc_lane/abstract/isc_lane_fast.lib
LANE_GDS ?= $(PROJECT_DIR)/build/isc_lane/abstract/isc_lane.gds
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW)

# Libraries and corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
  $(PROJECT_DIR)/rtl/common/reset_tree.sv \
  $(PROJECT_DIR)/rtl/common/clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/isc_top/flow.sdc
export ISC_FUNC_SDC = $(PROJECT_DIR)/constraints/isc_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833
# The stock adder map is left out, so that ABC's delay script maps the adders and comparators.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_lanes.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The ports are buffered by the stitch hook once the scan ports are joined to the chains.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair.tcl
export TNS_END_PERCENT = 100
# At this low density global placement can leave a cell some 30 um inside a lane, beyond the
# legalizer's default reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# Clock trees
# The timing repair after the trees runs in POST_CTS_TCL, once the constraints are read again.
# The clk tree's insertion delay at each lane's clock pin is taken from the lane's view.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export ISC_FLOW_SDC = $(PROJECT_DIR)/constraints/isc_top/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# The tree builder puts the lanes on a tree of their own and delays the register tree to match
# their insertion delay, but far too much (138 delay buffers, 3.9 ns late). balance_trees.tcl
# replaces those buffers with a chain sized by timing.
export LANE_LIB_SLOW LANE_LIB_FAST
# The lane's mean register arrival behind its clock pin at SS and FF, from its routed database
LANE_INSERTION_SLOW ?= $(PROJECT_DIR)/build/isc_lane/abstract/isc_lane_insertion_slow.txt
LANE_INSERTION_FAST ?= $(PROJECT_DIR)/build/isc_lane/abstract/isc_lane_insertion_fast.txt
export LANE_INSERTION_SLOW LANE_INSERTION_FAST

# Routing and finish
# The repair after global routing buffers long result nets inside the lanes' outlines and then
# legalizes with the default reach of 27 um, which fails (DPL-0036 on 33 wire buffers of
# u_result_collect, with or without displacement.tcl). It is skipped at the top: setup is
# repaired after the trees, and hold again on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/displacement.tcl
export ADDITIONAL_GDS = $(LANE_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
export PRE_ECO_TCL = $(TOP_FLOW_DIR)/eco_setup.tcl
# Detailed routing stops after 30 iterations, so that a tail of a few violations does not run the
# router's 64 iterations (run 14: 164 violations after 15 iterations, still falling slowly).
# What is left is in the route report and in the sign-off drc item.
export DETAILED_ROUTE_END_ITERATION = 30
