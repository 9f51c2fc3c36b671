# Settings of the synth stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# synthesis
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(INCLUDE_DIRS)
export VERILOG_TOP_PARAMS = BUTTERFLY_UNITS 2
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DESIGN_DIR)/flow.sdc
export FUNC_SDC = ../constraints/bfi_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8771
export ABC_AREA = 1

# Multipliers as radix-4 Booth with a compressor tree. The array form that
# synth maps by default left the matched-filter products 0.41 ns short after
# routing (run r07); on the synthesized netlist at the slow corner Booth took
# 1.4 ns off the product paths and 12% off the cell area.
export SYNTH_ARGS = -booth
