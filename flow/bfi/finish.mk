# Settings of the finish stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# layout of the macros for the GDS merge
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
