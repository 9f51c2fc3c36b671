UNIT_PORTS_DIR := build/unit-ports
UNIT_PORTS_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_PORTS_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

UNIT_PORTS_AXI_SOURCES := rtl/bfi_reset_sync.sv rtl/bfi_axi_regs.sv tests/unit/axi_regs_tb.sv
UNIT_PORTS_WRITER_SOURCES := rtl/bfi_reset_sync.sv rtl/bfi_sram_512x64.sv rtl/bfi_input_writer.sv tests/unit/input_writer_tb.sv

# the kit's cell models, for the reset bypass mux
UNIT_PORTS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# the kit's macro model, behavioural path
UNIT_PORTS_MACRO_MODEL := $(UNIT_PORTS_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(UNIT_PORTS_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_PORTS_BENCHES := $(UNIT_PORTS_DIR)/axi_regs/axi_regs_tb $(UNIT_PORTS_DIR)/input_writer/input_writer_tb

.PHONY: unit-ports

$(UNIT_PORTS_DIR)/axi_regs/axi_regs_tb: $(UNIT_PORTS_AXI_SOURCES)
	@mkdir -p $(@D)
	$(UNIT_PORTS_VERILATOR) --top-module axi_regs_tb -Mdir $(@D) -o $(@F) $(UNIT_PORTS_CELL_MODELS) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_PORTS_DIR)/input_writer/input_writer_tb: $(UNIT_PORTS_WRITER_SOURCES)
	@test -f $(word 1,$(UNIT_PORTS_MACRO_MODEL)) || { echo "no macro model at $(UNIT_PORTS_SRAM_MODELS) (is PDK_ROOT set?)"; exit 1; }
	@mkdir -p $(@D)
	$(UNIT_PORTS_VERILATOR) -DFUNCTIONAL --top-module input_writer_tb -Mdir $(@D) -o $(@F) $(UNIT_PORTS_CELL_MODELS) $(UNIT_PORTS_MACRO_MODEL) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# a bench that stops before its own count line counts as one failure
unit-ports: $(UNIT_PORTS_BENCHES)
	@passed=0; failed=0; \
	for bench in $(UNIT_PORTS_BENCHES); do \
	  log=$$bench.log; \
	  timeout 300 $$bench > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) |Assertion failed' $$log; \
	  passed=$$((passed + $$(grep -c '^PASS ' $$log))); \
	  failed=$$((failed + $$(grep -c '^FAIL ' $$log))); \
	  if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log; then \
	    echo "FAIL $$bench stopped early (exit $$status, see $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
