# Settings of the floorplan stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# floorplan
export DIE_WIDTH = 3833.76
export DIE_HEIGHT = 1296.54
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
