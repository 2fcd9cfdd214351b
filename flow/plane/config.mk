# Plane flow settings

export DESIGN_NAME = ret_plane
export DESIGN_NICKNAME = plane
export PLATFORM = ihp-sg13g2

SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist

# Synthesis
export VERILOG_FILES = $(PLANE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/plane/plane.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9524

# Views and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The logic band between the SRAMs is 253.18 um, from the pin column and the band's cell density
# (doc/plan.rst, "Plane"). Rows stop one row short of the top and bottom edges, so that no rail or strap end
# crosses the outline.
export DIE_AREA = 0 0 800 933.66
export CORE_AREA = 0 3.78 800 929.88
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/plane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/plane/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/cut_rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/plane/pdn.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/plane/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/global_connect.tcl

# Repair slews to 90% of their limits, since the SRAM address pins ended 2.5% over theirs
export SLEW_MARGIN = 10

# Clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(PROJECT_ROOT)/flow/plane/plane.sdc
# Signoff's fast corner read 12 ps less hold than the flow's two-corner session, and at the 933.66 um outline
# an SRAM address pin ended 4 ps short at the fast corner after routing with a margin of 0.1 ns
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
