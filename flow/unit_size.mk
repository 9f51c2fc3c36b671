THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
WORK ?= ../build/unit-size
RESULTS = $(WORK)/results/ihp-sg13g2/bfi/base
FLAT_NETLIST ?= ../build/flow/results/ihp-sg13g2/bfi/base/1_2_yosys.v
FINAL_DESIGN ?= ../build/flow/results/ihp-sg13g2/bfi/repaired/6_final.odb
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LIB = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib

design_list = $(addprefix ../,$(shell python3 -c 'import json; print(" ".join(json.load(open("../design.json"))["$(1)"] or []))' 2>/dev/null))
RTL_FILES ?= $(call design_list,files)
INCLUDE_DIRS ?= $(call design_list,inc)
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
  $(WORK)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

# The flow's own synthesis with every module kept, so that each cell stays in
# the module that made it. SYNTH_MINIMUM_KEEP_SIZE=0 keeps the small wrappers too.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=bfi/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(THREADS) RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)" \
  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

.PHONY: all table clean
.NOTPARALLEL:

all: table

table: $(WORK)/unit_size.txt
	cat $<

$(RESULTS)/1_2_yosys.v: $(RTL_FILES) $(SRAM_LIBS) bfi/config.mk bfi/synth.mk bfi/flow.sdc
	$(if $(strip $(RTL_FILES)),,$(error no RTL files: design.json lists none, set RTL_FILES))
	$(ORFS) do-yosys-canonicalize do-yosys

$(WORK)/lib/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# flops of the final database by master, read without writing it back
SCAN_FLOPS = $(if $(wildcard $(FINAL_DESIGN)),$(WORK)/scan_flops.txt)
RTL_COMMIT = $(shell git log -1 --format=%h -- ../rtl ../design.json)

$(WORK)/scan_flops.txt: $(FINAL_DESIGN) lib/unit_size.tcl
	mkdir -p $(@D)
	UNIT_SIZE_DESIGN=$< openroad -no_init -no_splash -exit -threads $(THREADS) lib/unit_size.tcl > $@.log
	grep '^flop ' $@.log > $@

$(WORK)/unit_size.txt: $(RESULTS)/1_2_yosys.v $(FLAT_NETLIST) $(SCAN_FLOPS) lib/unit_size.py
	python3 lib/unit_size.py --hierarchical $< --flat $(FLAT_NETLIST) --liberty $(CELL_LIB) \
	  $(if $(SCAN_FLOPS),--scan $(SCAN_FLOPS)) --commit $(RTL_COMMIT) \
	  --command "make -C flow -f unit_size.mk" > $@

clean:
	rm -rf $(WORK)
