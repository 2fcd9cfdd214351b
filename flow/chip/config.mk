# Chip flow settings

export DESIGN_NAME = sezana_chip
export DESIGN_NICKNAME = chip
export PLATFORM = ihp-sg13g2

# Synthesis, with the plane as a black box
export VERILOG_FILES = $(CHIP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/chip/chip.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ret_plane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/chip/plane_instances.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9524

# Keep pads out of mapping and repair, or ABC takes input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# Views and corners: the placed plane's abstract, and the pads through FOOTPRINT_TCL
export ADDITIONAL_LEFS = $(PLANE_VIEWS)/ret_plane.lef
export ADDITIONAL_GDS = $(PLANE_GDS)
export ADDITIONAL_LIBS = $(PLANE_VIEWS)/ret_plane_slow.lib
export ADDITIONAL_SLOW_LIBS = $(PLANE_VIEWS)/ret_plane_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLANE_VIEWS)/ret_plane_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLANE_VIEWS)/ret_plane_typ.lib
export CORNERS = slow fast

# Synthesis leaves out the plane's timing view, whose cell has none of the parameters that the RTL's black box
# carries, and reads the SRAM's view instead, which the plane's sources name although the plane is a black box here.
export LIB_FILES = $(filter-out %/ret_plane_slow.lib,$(SLOW_LIB_FILES)) $(SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Floorplan
# The core is 660 steps of 3.36 um (the cell pitches 0.48 and 0.42 both divide it), which the synthesized cells
# and SRAMs fill to 52%, and the die adds 42.88 um for the core ring, 180 um of pads, 70 um of bond pads and the
# 70 um seal-ring margin on each side. The strip and channel widths are derived in doc/plan.rst ("Floorplan").
# The column channel keeps 800 + 212 um between plane columns a multiple of the 92 um TopMetal1 strap pitch.
export DIE_AREA = 0 0 2943.36 2943.36
export CORE_AREA = 362.88 362.88 2580.48 2580.48
export WEST_STRIP = 300
export PLANE_ROW_CHANNEL = 150
export PLANE_COLUMN_CHANNEL = 212
export CODE_PORT_DEPTH = 100
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/chip/pre_floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/chip/pads.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/chip/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/cut_rows.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/chip/post_floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/chip/pdn.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl

# Placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/chip/post_global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/chip/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/global_connect.tcl

# Repair slews and loads to 70% and 60% of their limits, since sign-off's extraction found the routed top's long
# nets up to 35% over the flow's estimate
export SLEW_MARGIN = 30
export CAP_MARGIN = 40

# Clock tree and repair
# The code registers sit at their pads, hundreds of microns from the nearest leaf of the tree, so those leaf
# wires get buffers near the registers before timing repair
export CLOCK_LEAF_LIMIT = 300
# The tree builder counts less of the planes' insertion delay than their views give: the planes' clock pins get
# a trunk of their own from the clock pad, repeated every segment (flow/chip/clock_balance.tcl)
export PLANE_CLOCK_BUFFER = sg13g2_buf_16
export PLANE_CLOCK_SEGMENT = 300
export PLANE_VIEWS
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(PROJECT_ROOT)/flow/chip/chip.sdc
# Sign-off's extraction read up to 3 ps less hold on the top's scan links than the flow's estimate
export HOLD_SLACK_MARGIN = 0.1
# Sign-off read the output FIFO's read paths across the east port 0.7 ns slower than the flow's extraction
export SETUP_SLACK_MARGIN = 0.6
# Shift hold is repaired on the placed tree with a small margin, and the ECO repairs the rest on sign-off's
# parasitics (at 0.3 ns this step put about 2,430 hold buffers into the top, most on paths that needed none)
export SHIFT_HOLD_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/chip/plane_antennas.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Timing ECO (make chip-eco), on sign-off's own parasitics, so the margins stay small
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.05
