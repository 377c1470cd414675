# isc_lane flow settings

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_FLOW_DIR)/../..)

export DESIGN_NAME = isc_lane
export DESIGN_NICKNAME = isc_lane
export PLATFORM = asap7

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical view for the top's power analysis only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) makes slow 8x8 multipliers on ASAP7, so adders are left to
# ABC's delay script, which runs once after mapping instead of also inside the generic pass.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
  $(PROJECT_DIR)/rtl/common/sram_256x64.sv \
  $(PROJECT_DIR)/rtl/common/clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/isc_lane/flow.sdc
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LANE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
# SRAM halo: rows, and so cells, stop 2 um short of every SRAM edge.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The cells fill only a third of the free area. At the default density of 0.60 the placer
# packed them west and left the feature pairs and the east end of the result pins bare.
export PLACE_DENSITY = 0.47
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The ports are buffered by the stitch hook once the scan ports are joined to the chains.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(LANE_FLOW_DIR)/repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The timing repair after the tree runs in POST_CTS_TCL, once the constraints are read again.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export ISC_FLOW_SDC = $(PROJECT_DIR)/constraints/isc_lane/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 10
export PRE_ECO_TCL = $(LANE_FLOW_DIR)/eco_setup.tcl

# Routing and finish
# Static drop is analysed by the sign-off run from the bumps, not by the flow's final report.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/via_resistance.tcl
