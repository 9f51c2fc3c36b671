export DESIGN_NAME = bfi
export DESIGN_NICKNAME = bfi
export PLATFORM = ihp-sg13g2

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# every stage
# The stage reports took three minutes at global placement, and the checks
# report timing instead.
export SKIP_REPORT_METRICS = 1

# libraries and corners
export ADDITIONAL_LEFS = $(WORK_HOME)/lib/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# each stage's settings, in flow order
STAGE_SETTINGS := $(dir $(lastword $(MAKEFILE_LIST)))
include $(STAGE_SETTINGS)synth.mk
include $(STAGE_SETTINGS)floorplan.mk
include $(STAGE_SETTINGS)place.mk
include $(STAGE_SETTINGS)cts.mk
include $(STAGE_SETTINGS)route.mk
include $(STAGE_SETTINGS)finish.mk
