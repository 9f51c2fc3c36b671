# Clock tree trials: the tree stage, its schedule and global routing of the
# base placement with other tree settings, in a flow variant of their own, so
# that the base and its database stay as they are. A trial's settings are a
# configuration file bfi/trial_NAME.mk that includes bfi/config.mk and
# overrides the tree's settings.
#
#   make -C flow tree-trial TRIAL=tree_a          tree stage, schedule, report
#   make -C flow tree-trial-grt TRIAL=tree_a      global routing and its repair
#   make -C flow tree-trial-route TRIAL=tree_a    detailed routing to 6_final.odb
#
# The routed trial's spread is read with sign-off's extraction:
#   signoff run signoff/bfi.toml --only parasitics -D variant=tree_a --out build/signoff-tree_a
#   make -C flow tree-report TREE_DESIGN=../build/flow/results/ihp-sg13g2/bfi/tree_a/6_final.odb \
#     TREE_SPEF=../build/signoff-tree_a/parasitics/slow_1p08V_125C.spef
TRIAL ?=
TRIAL_DIR = $(WORK)/results/ihp-sg13g2/bfi/$(TRIAL)
TRIAL_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=bfi/trial_$(TRIAL).mk \
  WORK_HOME=$(WORK) NUM_CORES=$(THREADS) RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)" FLOW_VARIANT=$(TRIAL)

.PHONY: tree-trial tree-trial-grt tree-trial-route trial-check

trial-check:
	@test -n "$(TRIAL)" || { echo "TRIAL is not set"; exit 1; }
	@test -f bfi/trial_$(TRIAL).mk || { echo "no bfi/trial_$(TRIAL).mk"; exit 1; }

tree-trial: trial-check $(RESULTS)/3_place.odb
	mkdir -p $(TRIAL_DIR)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(TRIAL_DIR)/
	$(TRIAL_ORFS) do-4_1_cts
	$(TRIAL_ORFS) run RUN_SCRIPT=bfi/cts_schedule.tcl RUN_LOG_NAME_STEM=4_2_cts_schedule
	cp $(TRIAL_DIR)/4_2_cts_schedule.odb $(TRIAL_DIR)/4_cts.odb
	$(MAKE) tree-report TREE_DESIGN=$(TRIAL_DIR)/4_cts.odb TREE_LOG=../build/tree-report/$(TRIAL)_4_cts.txt

tree-trial-grt: trial-check
	test -s $(TRIAL_DIR)/4_cts.odb
	$(TRIAL_ORFS) do-5_1_grt

tree-trial-route: trial-check
	test -s $(TRIAL_DIR)/5_1_grt.odb
	$(TRIAL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish

# Far tree loads moved to nearer tree nets on a copy of the final base
# (bfi/tree_eco.tcl), with the base's sign-off extraction, as variant tree_eco.
TREE_ECO = $(WORK)/results/ihp-sg13g2/bfi/tree_eco
TREE_ECO_PARASITICS ?= ../build/signoff-full/parasitics
.PHONY: tree-eco
tree-eco: $(REPAIRED)/6_final.odb
	test -s $(TREE_ECO_PARASITICS)/slow_1p08V_125C.spef
	$(ORFS) FLOW_VARIANT=tree_eco ECO_SOURCE=repaired ECO_PARASITICS=$(abspath $(TREE_ECO_PARASITICS)) \
	  run RUN_SCRIPT=bfi/tree_eco.tcl RUN_LOG_NAME_STEM=6_0_tree_eco
	$(ORFS) FLOW_VARIANT=tree_eco do-6_report
	cp $(TREE_ECO)/6_1_fill.sdc $(TREE_ECO)/6_final.sdc
	$(ORFS) FLOW_VARIANT=tree_eco do-gds

# core_clk arrival of every register with its clocking net, for lib/leaf_compare.py
LEAF_DESIGN ?= $(RESULTS)/4_cts.odb
LEAF_SPEF ?=
LEAF_OUT ?= ../build/leaf/$(notdir $(patsubst %/,%,$(dir $(LEAF_DESIGN))))_$(basename $(notdir $(LEAF_DESIGN)))$(if $(LEAF_SPEF),_spef).tsv
.PHONY: leaf-dump leaf-compare-bad
leaf-dump: lib/leaf_dump.tcl lib/clocks.tcl
	mkdir -p $(dir $(LEAF_OUT))
	LEAF_DESIGN=$(LEAF_DESIGN) LEAF_SPEF=$(LEAF_SPEF) LEAF_OUT=$(LEAF_OUT) LEAF_SDC=../constraints/bfi_func.sdc \
	  CORE_PERIOD=8.771 SRAM_VIEWS=$(WORK)/lib FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 2 lib/leaf_dump.tcl | grep '^leaf_dump'

# a dump line with a field missing, which must fail
leaf-compare-bad: lib/leaf_compare.py ../tests/cases/leaf_dump_short.tsv
	! python3 lib/leaf_compare.py ../tests/cases/leaf_dump_short.tsv ../tests/cases/leaf_dump_short.tsv > $(WORK)/leaf_compare_bad.log 2>&1
	grep -q 'has 5 fields, not 6' $(WORK)/leaf_compare_bad.log
