UNIT_BUILD := build/unit
UNIT_THREADS ?= 2
UNIT_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_KIT_MODELS = $(UNIT_KIT_VERILOG)/sg13g2_udp.v $(UNIT_KIT_VERILOG)/sg13g2_stdcell.v
UNIT_KIT_CHECK = test -f $(UNIT_KIT_VERILOG)/sg13g2_stdcell.v || { echo "no cell models in '$(UNIT_KIT_VERILOG)'"; exit 1; }
UNIT_VERILATOR = verilator --binary --timing --assert -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: unit-datapath unit-butterfly-pairs1 unit-butterfly-pairs2 unit-mf-multiplier

unit-datapath: unit-butterfly-pairs1 unit-butterfly-pairs2 unit-mf-multiplier

# vectors
$(UNIT_BUILD)/vectors/butterfly.hex $(UNIT_BUILD)/vectors/mf_multiplier.hex &: tests/unit/datapath_vectors.py model/bfi_model.py
	python3 tests/unit/datapath_vectors.py --out $(UNIT_BUILD)/vectors

# benches
$(UNIT_BUILD)/butterfly_pairs%/Vbfi_butterfly_tb: tests/unit/bfi_butterfly_tb.sv rtl/bfi_butterfly.sv rtl/bfi_clock_gate.sv
	@$(UNIT_KIT_CHECK)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) -GPAIRS=$* -Mdir $(@D) --top-module bfi_butterfly_tb $^ $(UNIT_KIT_MODELS) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(UNIT_BUILD)/mf_multiplier/Vbfi_mf_multiplier_tb: tests/unit/bfi_mf_multiplier_tb.sv rtl/bfi_mf_multiplier.sv rtl/bfi_clock_gate.sv
	@$(UNIT_KIT_CHECK)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) -Mdir $(@D) --top-module bfi_mf_multiplier_tb $^ $(UNIT_KIT_MODELS) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# runs
unit-butterfly-pairs1 unit-butterfly-pairs2: unit-butterfly-pairs%: $(UNIT_BUILD)/butterfly_pairs%/Vbfi_butterfly_tb $(UNIT_BUILD)/vectors/butterfly.hex
	$< +vectors=$(UNIT_BUILD)/vectors/butterfly.hex

unit-mf-multiplier: $(UNIT_BUILD)/mf_multiplier/Vbfi_mf_multiplier_tb $(UNIT_BUILD)/vectors/mf_multiplier.hex
	$< +vectors=$(UNIT_BUILD)/vectors/mf_multiplier.hex
