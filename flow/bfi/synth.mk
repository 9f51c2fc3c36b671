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

# Multipliers are mapped as Yosys's default array of adders. Radix-4 Booth
# (synth -booth) took 1.4 ns off the 16 x 16 products (run r08), but no proof
# then matched the netlist's butterfly and matched-filter registers to the RTL;
# the RTL now takes each product as two 16 x 8 products on the factor's upper
# and lower byte, which is 1.4 ns faster again than Booth on the synthesized
# netlist at the slow corner and is proved register for register (run r09).
export SYNTH_ARGS =

# clock gates on enable flops, ahead of flop mapping
export SYNTH_SCRIPT = $(DESIGN_DIR)/clock_gating.tcl
export CLOCK_GATE_MIN_REGISTERS = 8
