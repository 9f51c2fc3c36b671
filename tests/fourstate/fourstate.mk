FOURSTATE_DIR := build/fourstate
FOURSTATE_BENCH := tests/fourstate/bfi_fourstate_tb.sv
FOURSTATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# rtl simulates the source files. elaborated reads them through Yosys first and simulates the
# netlist it writes, because Icarus 13 cannot elaborate the struct member selects of the scheduler.
# Its muxes propagate an unknown select where the source would take the else branch, so it can
# report unknowns that the source would not.
FOURSTATE_INPUT ?= rtl

FOURSTATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_MODELS = $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FOURSTATE_LIBERTY = $(FOURSTATE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FOURSTATE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# Icarus cannot run concurrent assertions, so they are left out. The kit models raise one
# "sorry" per specify path, which is filtered from the log shown on an error.
FOURSTATE_IVERILOG = iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s bfi_fourstate_tb
FOURSTATE_NOISE = sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_

.PHONY: fourstate fourstate-bad

# $(call fourstate_build,work directory,design sources)
define fourstate_build
	@test -f $(word 2,$(FOURSTATE_MODELS)) || { echo "no cell models under $(FOURSTATE_KIT) (is PDK_ROOT set?)"; exit 1; }
	@mkdir -p $(1)
	$(if $(filter elaborated,$(FOURSTATE_INPUT)),yosys -q -l $(1)/yosys.log -p "read_liberty -lib $(FOURSTATE_LIBERTY); read_slang $(2) --top bfi; proc; bwmuxmap; opt_clean; write_verilog -noattr $(1)/bfi_elaborated.v" > /dev/null || { tail -20 $(1)/yosys.log; exit 1; },@test $(FOURSTATE_INPUT) = rtl || { echo "FOURSTATE_INPUT must be rtl or elaborated"; exit 1; })
	$(FOURSTATE_IVERILOG) -o $(1)/bench.vvp $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(if $(filter elaborated,$(FOURSTATE_INPUT)),$(1)/bfi_elaborated.v,$(2)) > $(1)/iverilog.log 2>&1 || { status=$$?; grep -v "$(FOURSTATE_NOISE)" $(1)/iverilog.log | tail -20; echo "iverilog exit status $$status"; exit 1; }
endef

fourstate:
	$(call fourstate_build,$(FOURSTATE_DIR)/design,$(FOURSTATE_RTL))
	@timeout 120 vvp -N $(FOURSTATE_DIR)/design/bench.vvp > $(FOURSTATE_DIR)/design/bench.log 2>&1; status=$$?; \
	cat $(FOURSTATE_DIR)/design/bench.log; \
	tail -n 1 $(FOURSTATE_DIR)/design/bench.log | grep -qE '^[0-9]+ passed, [0-9]+ failed$$' || { echo "fourstate: the bench stopped before its count line (exit $$status)"; exit 1; }; \
	exit $$status

# the same bench on a copy whose beam_valid flop has lost its reset value
fourstate-bad:
	@rm -rf $(FOURSTATE_DIR)/broken && mkdir -p $(FOURSTATE_DIR)/broken/rtl
	cp $(FOURSTATE_RTL) $(FOURSTATE_DIR)/broken/rtl/
	sed -i "/beam_valid <= 1'b0;/d" $(FOURSTATE_DIR)/broken/rtl/bfi_beam_reader.sv
	@if cmp -s rtl/bfi_beam_reader.sv $(FOURSTATE_DIR)/broken/rtl/bfi_beam_reader.sv; then echo "fourstate-bad: the reset of beam_valid was not found"; exit 1; fi
	$(call fourstate_build,$(FOURSTATE_DIR)/broken,$(addprefix $(FOURSTATE_DIR)/broken/,$(FOURSTATE_RTL)))
	@timeout 120 vvp -N $(FOURSTATE_DIR)/broken/bench.vvp > $(FOURSTATE_DIR)/broken/bench.log 2>&1; status=$$?; \
	grep -E '^FAIL |^[0-9]+ passed, [0-9]+ failed$$' $(FOURSTATE_DIR)/broken/bench.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL beam_valid known after reset' $(FOURSTATE_DIR)/broken/bench.log; then \
	  echo "fourstate-bad: the unknown beam_valid was not caught (exit $$status)"; \
	  echo "fourstate-bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	echo "fourstate-bad: 1 passed, 0 failed"
