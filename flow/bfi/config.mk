export DESIGN_NAME = bfi
export DESIGN_NICKNAME = bfi
export PLATFORM = ihp-sg13g2

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# every stage
# The stage reports took three minutes at global placement, and the checks
# report timing instead.
export SKIP_REPORT_METRICS = 1

# libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(INCLUDE_DIRS)
export VERILOG_TOP_PARAMS = BUTTERFLY_UNITS 2
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DESIGN_DIR)/flow.sdc
export FUNC_SDC = ../constraints/bfi_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8771
export ABC_AREA = 1

# floorplan
export DIE_WIDTH = 3775.20
export DIE_HEIGHT = 1273.86
export CORE_OFFSET_X = 10.08
export CORE_OFFSET_Y = 11.34
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_OFFSET_X) $(CORE_OFFSET_Y) \
  $(shell echo "$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_OFFSET_X) $(CORE_OFFSET_Y)" | awk '{printf "%.2f %.2f", $$1 - $$3, $$2 - $$4}')
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = lib/tracks.tcl
export FASTROUTE_TCL = lib/fastroute.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export STREAM_GAP = 120
export ROW_CHANNEL = 10.08
export MACRO_HALO = 10.08 7.56
export TAPCELL_TCL = lib/cut_rows.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = lib/global_connect.tcl

# The cells fill under a third of the free area. Routability passes doubled
# the placement time and left global-route usage unchanged.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
