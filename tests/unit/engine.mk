ENGINE_BUILD := build/unit-engine
ENGINE_THREADS ?= 4
ENGINE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ENGINE_KIT_MODELS = $(ENGINE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ENGINE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(ENGINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(ENGINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ENGINE_RTL = rtl/bfi_reset_sync.sv rtl/bfi_clock_gate.sv rtl/bfi_sram_512x64.sv rtl/bfi_axi_regs.sv \
  rtl/bfi_input_writer.sv rtl/bfi_butterfly.sv rtl/bfi_mf_multiplier.sv rtl/bfi_coef_fetch.sv \
  rtl/bfi_scheduler.sv rtl/bfi_beam_reader.sv rtl/bfi.sv
ENGINE_VECTORS = tests/cases/coef.hex tests/cases/stream.hex tests/cases/expect_s0.hex

# the SRAM model needs FUNCTIONAL, its timing branch has no drivers in a zero-delay simulator
ENGINE_VERILATOR = verilator --binary --timing --assert -j $(ENGINE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module bfi_engine_tb

.PHONY: unit-engine

$(ENGINE_BUILD)/units%/Vbfi_engine_tb: tests/unit/bfi_engine_tb.sv $(ENGINE_RTL)
	@for model in $(ENGINE_KIT_MODELS); do test -f $$model || { echo "missing kit model $$model"; exit 1; }; done
	@mkdir -p $(@D)
	$(ENGINE_VERILATOR) -GBUTTERFLY_UNITS=$* -Mdir $(@D) $^ $(ENGINE_KIT_MODELS) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# two units at the sustained rate, one unit at half of it
unit-engine: $(ENGINE_BUILD)/units2/Vbfi_engine_tb $(ENGINE_BUILD)/units1/Vbfi_engine_tb $(ENGINE_VECTORS)
	@status=0; \
	$(ENGINE_BUILD)/units2/Vbfi_engine_tb +block_period=24000 > $(ENGINE_BUILD)/units2.log 2>&1 || status=1; \
	$(ENGINE_BUILD)/units1/Vbfi_engine_tb +block_period=48000 > $(ENGINE_BUILD)/units1.log 2>&1 || status=1; \
	grep -h -e '^block' -e '^longest' -e '^FAIL' $(ENGINE_BUILD)/units2.log $(ENGINE_BUILD)/units1.log; \
	passed=$$(cat $(ENGINE_BUILD)/units2.log $(ENGINE_BUILD)/units1.log | grep -c '^pass:'); \
	failed=$$(cat $(ENGINE_BUILD)/units2.log $(ENGINE_BUILD)/units1.log | grep -c -e '^FAIL' -e 'Error' -e 'Assertion failed'); \
	for log in units2 units1; do grep -q 'passed, 0 failed' $(ENGINE_BUILD)/$$log.log || { failed=$$((failed + 1)); status=1; }; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$status -eq 0 -a $$failed -eq 0
