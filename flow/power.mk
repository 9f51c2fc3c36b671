THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
POWER_VARIANT ?= repaired
POWER_BUILD ?= ../build

# a whole sign-off run of the variant, or one of --only parasitics,power
POWER_SIGNOFF_repaired = $(POWER_BUILD)/signoff-full
POWER_SIGNOFF_eco118 = $(POWER_BUILD)/signoff-eco118
POWER_SIGNOFF ?= $(POWER_SIGNOFF_$(POWER_VARIANT))

POWER_DESIGN ?= $(POWER_BUILD)/flow/results/ihp-sg13g2/bfi/$(POWER_VARIANT)/6_final.odb
POWER_WORK ?= ../build/power/$(POWER_VARIANT)
POWER_CLOCKS = core_clk axi_clk
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB = $(POWER_BUILD)/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

SIGNOFF_INSTANCES = $(POWER_SIGNOFF)/power/instances.tsv
SIGNOFF_REPORT = $(POWER_SIGNOFF)/report.json
SIGNOFF_PORTS = $(POWER_SIGNOFF)/power/ports.sdc
SIGNOFF_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl
SIGNOFF_SPEF = $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef

POWER_COMMAND = make -C flow -f power.mk power-table POWER_VARIANT=$(POWER_VARIANT) POWER_BUILD=$(POWER_BUILD) \
  POWER_SIGNOFF=$(POWER_SIGNOFF)
power_table = python3 lib/power_table.py $(foreach clock,$(POWER_CLOCKS),--clock $(clock))

.PHONY: power-table power-table-bad
.NOTPARALLEL:

power-table: $(POWER_WORK)/power_table.txt
	cat $<

# Sign-off times the macro's clocked outputs as combinational arcs in its
# power session, so the same change is made to the flow's copy here.
$(POWER_WORK)/sram_typ.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed -E 's/timing_type[[:space:]]*:[[:space:]]*"?(rising|falling)_edge"?/timing_type : combinational/' $< > $@
	! grep -Eq 'timing_type[[:space:]]*:[[:space:]]*"?(rising|falling)_edge' $@

$(POWER_WORK)/split.tsv: $(POWER_DESIGN) $(CELL_LIB) $(POWER_WORK)/sram_typ.lib $(SIGNOFF_SPEF) \
  $(SIGNOFF_PORTS) $(SIGNOFF_ACTIVITY) lib/power_split.tcl
	POWER_LIBS="$(CELL_LIB) $(POWER_WORK)/sram_typ.lib" POWER_DESIGN=$(POWER_DESIGN) \
	  POWER_SPEF=$(SIGNOFF_SPEF) POWER_PORTS=$(SIGNOFF_PORTS) POWER_ACTIVITY=$(SIGNOFF_ACTIVITY) \
	  POWER_SPLIT=$@.part openroad -no_init -no_splash -exit -threads $(THREADS) lib/power_split.tcl \
	  > $(POWER_WORK)/split.log || { tail -3 $(POWER_WORK)/split.log; exit 1; }
	grep -q '^POWER SPLIT ' $(POWER_WORK)/split.log
	mv $@.part $@

$(POWER_WORK)/power_table.txt: $(POWER_WORK)/split.tsv $(SIGNOFF_INSTANCES) $(SIGNOFF_REPORT) lib/power_table.py
	$(power_table) --instances $(SIGNOFF_INSTANCES) --report $(SIGNOFF_REPORT) --split $< \
	  --variant $(POWER_VARIANT) --command "$(POWER_COMMAND)" > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# The small case passes as it stands; each bad copy must fail with its own message.
CASES = ../tests/cases
BAD_WORK = ../build/power/bad
case_run = $(power_table) --instances $(CASES)/$(1) --report $(CASES)/$(2) --split $(CASES)/$(3) \
  --variant case --command power-table-bad

power-table-bad:
	mkdir -p $(BAD_WORK)
	$(call case_run,power_table_instances.tsv,power_table_report.json,power_table_split.tsv) > $(BAD_WORK)/good.log
	grep -q '^power_table: PASS' $(BAD_WORK)/good.log
	! $(call case_run,power_table_instances.tsv,power_table_missed.json,power_table_split.tsv) 2> $(BAD_WORK)/missed.log > /dev/null
	grep -q "misses sign-off's power_mw" $(BAD_WORK)/missed.log
	! $(call case_run,power_table_moved.tsv,power_table_report.json,power_table_split.tsv) 2> $(BAD_WORK)/moved.log > /dev/null
	grep -q 'split against instances.tsv.*over' $(BAD_WORK)/moved.log
	! $(call case_run,power_table_cut.tsv,power_table_report.json,power_table_split.tsv) 2> $(BAD_WORK)/cut.log > /dev/null
	grep -q 'fields, not 6' $(BAD_WORK)/cut.log
	! $(call case_run,power_table_instances.tsv,power_table_unmeasured.json,power_table_split.tsv) 2> $(BAD_WORK)/unmeasured.log > /dev/null
	grep -q "power check did not pass" $(BAD_WORK)/unmeasured.log
	! $(call case_run,power_table_instances.tsv,power_table_report.json,power_table_clock_logic.tsv) 2> $(BAD_WORK)/clock_logic.log > /dev/null
	grep -q 'neither a tree cell nor a clock pin' $(BAD_WORK)/clock_logic.log
	! $(call case_run,power_table_instances.tsv,power_table_report.json,power_table_absent.tsv) 2> $(BAD_WORK)/absent.log > /dev/null
	grep -q 'cannot read' $(BAD_WORK)/absent.log
	cat $(BAD_WORK)/missed.log $(BAD_WORK)/moved.log $(BAD_WORK)/cut.log $(BAD_WORK)/unmeasured.log \
	  $(BAD_WORK)/clock_logic.log $(BAD_WORK)/absent.log
