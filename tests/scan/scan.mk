SCAN_BUILD := build/scan
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_DATABASE ?= build/flow/results/ihp-sg13g2/bfi/base/3_3_place_gp.odb
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY = $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MACRO_MODELS = $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The bench runs in under a second, so the C++ is built with little
# optimization to keep the compile short.
SCAN_VERILATOR = verilator --binary --timing -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb

.PHONY: scan-shift scan-shift-bad

# netlist of the placed database
$(SCAN_BUILD)/bfi.v: $(SCAN_DATABASE) tests/scan/write_netlist.tcl flow/lib/physical_only.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) \
	  tests/scan/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }

# the first SCD pin in the file tied low, which cuts one chain
$(SCAN_BUILD)/bfi_bad.v: $(SCAN_BUILD)/bfi.v
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $< > $@
	grep -q "\.SCD(1'b0)" $@

# The kit's Verilog flops never change state in Verilator, because their
# data reaches the UDP only through the ignored specify block. Cell models
# come from the Liberty view instead.
$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_BUILD)/%/Vscan_shift_tb: $(SCAN_BUILD)/%.v $(SCAN_BUILD)/cells.v tests/scan/sg13g2_slgcp_1.v tests/scan/scan_shift_tb.sv
	@for model in $(SCAN_MACRO_MODELS); do test -f $$model || { echo "missing kit model $$model"; exit 1; }; done
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) -Mdir $(@D) tests/scan/scan_shift_tb.sv $< $(SCAN_BUILD)/cells.v tests/scan/sg13g2_slgcp_1.v \
	  $(SCAN_MACRO_MODELS) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# one bench run (netlist name, log), where a bench that stops early counts as one failure
scan_run = \
	flops=$$(grep -c '^ *sg13g2_sdf' $(SCAN_BUILD)/$(1).v); \
	timeout 120 $(SCAN_BUILD)/$(1)/Vscan_shift_tb +flops=$$flops +seed=$(SCAN_SEED) > $(2) 2>&1; \
	status=$$?; \
	grep -E '^(chain|chains|FAIL) ' $(2); \
	passed=$$(grep -c '^PASS ' $(2)); \
	failed=$$(grep -c '^FAIL ' $(2)); \
	if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(2); then \
	  echo "FAIL bench stopped early (exit $$status, see $(2))"; \
	  failed=$$((failed + 1)); \
	fi

scan-shift: $(SCAN_BUILD)/bfi/Vscan_shift_tb
	@$(call scan_run,bfi,$(SCAN_BUILD)/scan_shift.log); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the cut chain must be found
scan-shift-bad: $(SCAN_BUILD)/bfi_bad/Vscan_shift_tb
	@{ $(call scan_run,bfi_bad,$(SCAN_BUILD)/scan_shift_bad.log); } > $(SCAN_BUILD)/scan_shift_bad.summary; \
	grep -E '^FAIL chain [0-7] (length|pattern)' $(SCAN_BUILD)/scan_shift_bad.summary || { \
	  echo "the cut chain went unnoticed, see $(SCAN_BUILD)/scan_shift_bad.log"; echo "0 passed, 1 failed"; exit 1; }; \
	echo "1 passed, 0 failed"
