.PHONY: tree-report

# clock tree figures for the run records, at the slow corner
# The database is not a prerequisite, so that asking for the report never
# starts a flow stage.
TREE_DESIGN ?= $(RESULTS)/4_cts.odb
TREE_SPEF ?=
TREE_WORK ?= ../build/tree-report
TREE_LOG ?= $(TREE_WORK)/$(basename $(notdir $(TREE_DESIGN)))$(if $(TREE_SPEF),_spef).txt
tree-report: lib/tree_report.tcl lib/clocks.tcl
	mkdir -p $(TREE_WORK)
	TREE_DESIGN=$(TREE_DESIGN) TREE_SPEF=$(TREE_SPEF) TREE_SDC=../constraints/bfi_func.sdc CORE_PERIOD=8.771 \
	  SRAM_VIEWS=$(WORK)/lib FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 2 lib/tree_report.tcl > $(TREE_LOG); \
	  status=$$?; grep -v '^\[' $(TREE_LOG); exit $$status
