.PHONY: paths

# worst-path excerpts for the run records, one session a corner and mode
PATHS_DESIGN ?= $(REPAIRED)/6_final.odb
PATHS_PARASITICS ?= ../build/signoff-full/parasitics
PATHS_SPEF_slow = $(PATHS_PARASITICS)/slow_1p08V_125C.spef
PATHS_SPEF_fast = $(PATHS_PARASITICS)/fast_1p32V_m40C.spef
paths_run = PATHS_MODE=$(1) CORE_PERIOD=$(2) PATHS_CORNER=$(3) PATHS_SECTIONS="$(4)" \
	PATHS_DESIGN=$(PATHS_DESIGN) PATHS_SDC=../constraints/bfi_$(1).sdc PATHS_SPEF=$(PATHS_SPEF_$(3)) \
	PATHS_REPORT=$(WORK)/paths.part SRAM_VIEWS=$(WORK)/lib FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) paths.tcl > $(WORK)/paths_$(1)_$(2)_$(3).log || { tail -3 $(WORK)/paths_$(1)_$(2)_$(3).log; exit 1; }

# thirteen paths: three sections a corner in func, one in shift, five endpoints at eco118
paths: $(PATHS_DESIGN) $(SRAM_LIBS) paths.tcl
	@for spef in $(PATHS_SPEF_slow) $(PATHS_SPEF_fast); do \
	  test -s $$spef || { echo "no parasitics $$spef"; exit 1; }; \
	done
	rm -f $(WORK)/paths.part $(WORK)/paths.txt
	$(call paths_run,func,8.771,slow,worst macro_reads macro_inputs)
	$(call paths_run,func,8.771,fast,worst macro_reads macro_inputs)
	$(call paths_run,shift,40,slow,worst)
	$(call paths_run,shift,40,fast,worst)
	$(call paths_run,func,8.474,slow,core_clk_endpoints)
	test `grep -c '^  slack ' $(WORK)/paths.part` -eq 13
	mv $(WORK)/paths.part $(WORK)/paths.txt
	cat $(WORK)/paths.txt
