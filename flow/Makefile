THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
WORK ?= ../build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/bfi/base
ECO1 = $(WORK)/results/ihp-sg13g2/bfi/eco1
ECO2 = $(WORK)/results/ihp-sg13g2/bfi/eco2
REPAIRED = $(WORK)/results/ihp-sg13g2/bfi/repaired

# sources as design.json lists them, relative to this folder
design_list = $(addprefix ../,$(shell python3 -c 'import json; print(" ".join(json.load(open("../design.json"))["$(1)"] or []))' 2>/dev/null))
RTL_FILES ?= $(call design_list,files)
INCLUDE_DIRS ?= $(call design_list,inc)

# stages run one after the other even under a parallel make
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=bfi/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(THREADS) RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)"
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
  $(WORK)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
SRAM_LEF = $(WORK)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: synth floorplan place dplace cts grt route final gds eco1 repaired eco118_1 eco118_2 eco118 image image-final measure measure-bad slack check check-place check-plan check-bad rc-correlate clean
.NOTPARALLEL:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
dplace: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stages rerun when the content of a source changes, not its date: each
# source is stood for by a stamp of its checksum that is rewritten only when
# the checksum changes, so a fresh checkout reuses a build folder.
STAMPS = $(WORK)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(subst ../,up/,$(1)))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(patsubst up/%,../%,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# each stage starts from the saved database of the one before
$(RESULTS)/1_synth.odb: $(SRAM_LIBS) $(SRAM_LEF) $(call stamp,$(RTL_FILES) bfi/config.mk bfi/synth.mk bfi/clock_gating.tcl \
  bfi/flow.sdc ../constraints/bfi_func.sdc)
	$(if $(strip $(RTL_FILES)),,$(error no RTL files: design.json lists none, set RTL_FILES))
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,bfi/floorplan.mk bfi/scan.tcl \
  bfi/pins.tcl bfi/floorplan.tcl bfi/pdn.tcl lib/macros.tcl lib/tracks.tcl lib/fastroute.tcl \
  lib/cut_rows.tcl)
	$(ORFS) do-floorplan

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb $(call stamp,bfi/place.mk bfi/stitch.tcl \
  lib/scan.tcl lib/global_connect.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

# timing-driven placement is the first stage that reads the wire estimate
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(call stamp,bfi/place.mk bfi/setRC.tcl)
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(call stamp,bfi/place.mk)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(call stamp,bfi/cts.mk bfi/pre_cts.tcl bfi/gate_clones.tcl)
	$(ORFS) do-4_1_cts

# the macro clocks, axi_clk balance, the SDC after the tree and timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb $(call stamp,bfi/cts.mk bfi/cts_schedule.tcl \
  lib/clocks.tcl bfi/flow.sdc ../constraints/bfi_func.sdc)
	$(ORFS) run RUN_SCRIPT=bfi/cts_schedule.tcl RUN_LOG_NAME_STEM=4_2_cts_schedule
	cp $(RESULTS)/4_2_cts_schedule.odb $@

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,bfi/route.mk bfi/grt_repair.tcl \
  lib/fastroute.tcl lib/diodes.tcl)
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) do-gds

# Timing repair on the routed database with sign-off's parasitics, in two
# rounds: 'eco1' from the base with the base's parasitics, and 'eco2'
# from eco1 with eco1's, which sees the wires of the nets that the first
# round added (run r08: a 476 fF fanout buffer net and 15 slew misses after
# one round); then 'repaired', the final base, from eco2 by the clock fanout
# round. Each round has its GDS.
ECO1_PARASITICS ?= ../build/signoff-base/parasitics
ECO_PARASITICS ?= ../build/signoff-eco1/parasitics
eco1: $(ECO1)/6_final.gds
repaired: $(ECO2)/6_final.gds $(REPAIRED)/6_final.gds

eco_round = test -s $(2)/slow_1p08V_125C.spef && test -s $(2)/fast_1p32V_m40C.spef && \
  $(ORFS) FLOW_VARIANT=$(1) ECO_SOURCE=$(3) ECO_PARASITICS=$(abspath $(2)) \
  run RUN_SCRIPT=bfi/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO1)/6_1_fill.odb: $(RESULTS)/6_final.odb $(call stamp,bfi/eco.tcl lib/clocks.tcl \
  lib/split_long_nets.tcl lib/diodes.tcl lib/round.tcl lib/gate_split.tcl lib/clock_balance.tcl lib/clock_fanout.tcl)
	$(call eco_round,eco1,$(ECO1_PARASITICS),base)

$(ECO2)/6_1_fill.odb: $(ECO1)/6_final.odb $(call stamp,bfi/eco.tcl lib/clocks.tcl \
  lib/split_long_nets.tcl lib/diodes.tcl lib/round.tcl lib/gate_split.tcl lib/clock_balance.tcl lib/clock_fanout.tcl)
	$(call eco_round,eco2,$(ECO_PARASITICS),eco1)

$(ECO2)/6_final.odb: $(ECO2)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco2 do-6_report
	cp $(ECO2)/6_1_fill.sdc $(ECO2)/6_final.sdc

$(ECO2)/6_final.gds: $(ECO2)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) FLOW_VARIANT=eco2 do-gds

# third round: clock nets over the fanout limit that the rounds before left
# (bfi/clock_fanout.tcl); no parasitics are read
$(REPAIRED)/6_1_fill.odb: $(ECO2)/6_final.odb $(call stamp,bfi/clock_fanout.tcl lib/clock_fanout.tcl lib/round.tcl lib/diodes.tcl)
	$(ORFS) FLOW_VARIANT=repaired ECO_SOURCE=eco2 run RUN_SCRIPT=bfi/clock_fanout.tcl RUN_LOG_NAME_STEM=6_0_clock_fanout

$(ECO1)/6_final.odb: $(ECO1)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report
	cp $(ECO1)/6_1_fill.sdc $(ECO1)/6_final.sdc

$(ECO1)/6_final.gds: $(ECO1)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) FLOW_VARIANT=eco1 do-gds

$(REPAIRED)/6_final.odb: $(REPAIRED)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=repaired do-6_report
	cp $(REPAIRED)/6_1_fill.sdc $(REPAIRED)/6_final.sdc

$(REPAIRED)/6_final.gds: $(REPAIRED)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) FLOW_VARIANT=repaired do-gds

# Revision eco118: three timing ECO rounds at 8.474 ns on the final base
# database, each with sign-off's parasitics of the database that it reads:
# the first round reads the final base with the base's own extraction (signoff
# run --only parasitics, the same as in its whole run). A round's rerouting
# can lengthen nets that it did not change (run r30: the second round left
# the net into u_spectra_b3's A_DIN[3] at 0.217 pF, 0.150 before), so the
# third round repairs what the second round's wiring moved.
ECO118_1 = $(WORK)/results/ihp-sg13g2/bfi/eco118_1
ECO118_2 = $(WORK)/results/ihp-sg13g2/bfi/eco118_2
ECO118 = $(WORK)/results/ihp-sg13g2/bfi/eco118
ECO118_1_PARASITICS ?= ../build/signoff-repaired/parasitics
ECO118_2_PARASITICS ?= ../build/signoff-eco118_1/parasitics
ECO118_PARASITICS ?= ../build/signoff-eco118_2/parasitics
eco118_1: $(ECO118_1)/6_final.gds
eco118_2: $(ECO118_2)/6_final.gds
eco118: $(ECO118)/6_final.gds

eco118_round = test -s $(2)/slow_1p08V_125C.spef && test -s $(2)/fast_1p32V_m40C.spef && \
  $(ORFS) FLOW_VARIANT=$(1) ECO_SOURCE=$(3) ECO_PARASITICS=$(abspath $(2)) CORE_PERIOD=8.474 \
  run RUN_SCRIPT=bfi/eco118.tcl RUN_LOG_NAME_STEM=6_0_eco118
ECO118_ROUND_INPUTS = $(call stamp,bfi/eco118.tcl lib/split_long_nets.tcl lib/diodes.tcl \
  lib/round.tcl bfi/flow.sdc ../constraints/bfi_func.sdc)

$(ECO118_1)/6_1_fill.odb: $(REPAIRED)/6_final.odb $(ECO118_ROUND_INPUTS)
	$(call eco118_round,eco118_1,$(ECO118_1_PARASITICS),repaired)

$(ECO118_2)/6_1_fill.odb: $(ECO118_1)/6_final.odb $(ECO118_ROUND_INPUTS)
	$(call eco118_round,eco118_2,$(ECO118_2_PARASITICS),eco118_1)

$(ECO118)/6_1_fill.odb: $(ECO118_2)/6_final.odb $(ECO118_ROUND_INPUTS)
	$(call eco118_round,eco118,$(ECO118_PARASITICS),eco118_2)

$(ECO118_1)/6_final.odb: $(ECO118_1)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco118_1 CORE_PERIOD=8.474 do-6_report
	cp $(ECO118_1)/6_1_fill.sdc $(ECO118_1)/6_final.sdc

$(ECO118_1)/6_final.gds: $(ECO118_1)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) FLOW_VARIANT=eco118_1 do-gds

$(ECO118_2)/6_final.odb: $(ECO118_2)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco118_2 CORE_PERIOD=8.474 do-6_report
	cp $(ECO118_2)/6_1_fill.sdc $(ECO118_2)/6_final.sdc

$(ECO118_2)/6_final.gds: $(ECO118_2)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) FLOW_VARIANT=eco118_2 do-gds

$(ECO118)/6_final.odb: $(ECO118)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco118 CORE_PERIOD=8.474 do-6_report
	cp $(ECO118)/6_1_fill.sdc $(ECO118)/6_final.sdc

$(ECO118)/6_final.gds: $(ECO118)/6_final.odb $(call stamp,bfi/finish.mk)
	$(ORFS) FLOW_VARIANT=eco118 do-gds

# a small palette picture of the placed block, for the run records
image: $(RESULTS)/3_3_place_gp.odb lib/picture_dump.tcl lib/picture.py
	PICTURE_DESIGN=$< PICTURE_BOXES=$(WORK)/boxes.txt $(OPENROAD) lib/picture_dump.tcl
	python3 lib/picture.py $(WORK)/boxes.txt $(WORK)/bfi_place.png

image-final: $(REPAIRED)/6_final.odb lib/picture_dump.tcl lib/picture.py
	PICTURE_DESIGN=$< PICTURE_BOXES=$(WORK)/boxes_final.txt $(OPENROAD) lib/picture_dump.tcl
	python3 lib/picture.py $(WORK)/boxes_final.txt $(WORK)/bfi_final.png

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a units
# slip for the 0.064 pF that their own tables reach, and the resizer stops on
# it. The flow reads copies with the intended limit.
$(WORK)/lib/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# The router's antenna check and repair leave out the SRAM's own metal behind
# its input pins, which the kit's LEF states in properties that they do not
# read. The flow reads a copy whose gate areas carry it (lib/macro_lef.py).
# The copy is replaced only when its content changes, so that the stages
# after it do not rerun.
$(WORK)/lib/%.lef: $(KIT_LEF)/%.lef $(call stamp,lib/macro_lef.py) | $(WORK)/macro_lef_bad.log
	mkdir -p $(@D)
	python3 lib/macro_lef.py $< $(KIT_LEF)/sg13g2_tech.lef $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# an SRAM input without its own cumulative ratio, on which the copy must fail
$(WORK)/macro_lef_bad.log: $(call stamp,lib/macro_lef.py ../tests/cases/macro_lef_no_ratio.lef)
	mkdir -p $(@D)
	! python3 lib/macro_lef.py ../tests/cases/macro_lef_no_ratio.lef $(KIT_LEF)/sg13g2_tech.lef \
	  $(WORK)/macro_lef_bad.lef > $@.new 2>&1
	grep -q 'FAIL input A_ADDR\[0\] lacks' $@.new
	mv $@.new $@

# flow settings that the checks hold the design to
SETTINGS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FUNC_SDC DIE_WIDTH DIE_HEIGHT \
  STREAM_GAP MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
$(WORK)/settings.tcl: bfi/config.mk bfi/synth.mk bfi/floorplan.mk bfi/place.mk bfi/route.mk bfi/finish.mk $(SRAM_LEF)
	mkdir -p $(@D)
	$(ORFS) $(addprefix print-,$(SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/set env(\1) {\2}/p' > $@
	test `wc -l < $@` -eq $(words $(SETTINGS))

CHECK = FLOW_SETTINGS=$(WORK)/settings.tcl $(OPENROAD)
MODE_SDCS = ../constraints/bfi_func.sdc ../constraints/bfi_shift.sdc bfi/flow.sdc

check: check-place check-plan

check-place: $(RESULTS)/3_3_place_gp.odb $(WORK)/settings.tcl
	for sdc in $(MODE_SDCS); do \
	  CHECK_DESIGN=$< CHECK_SDC=$$sdc $(CHECK) check_place.tcl || exit 1; \
	done

check-plan: $(RESULTS)/3_3_place_gp.odb $(WORK)/settings.tcl
	CHECK_DESIGN=$< $(CHECK) check_plan.tcl

# both checks on a deliberately broken floorplan, settings file and SDC
BAD = ../tests/cases
check-bad: $(WORK)/settings.tcl
	! CHECK_DESIGN=$(BAD)/bad_floorplan.def CHECK_SDC=$(BAD)/bad_constraints.sdc \
	  $(CHECK) check_place.tcl > $(WORK)/check_place_bad.log
	cat $(WORK)/check_place_bad.log
	grep -q 'overlap' $(WORK)/check_place_bad.log
	grep -q 'off the manufacturing grid' $(WORK)/check_place_bad.log
	grep -q 'supply pin' $(WORK)/check_place_bad.log
	grep -q 'matches nothing' $(WORK)/check_place_bad.log
	grep -q 'unconstrained endpoints' $(WORK)/check_place_bad.log
	! CHECK_DESIGN=$(BAD)/bad_floorplan.def CHECK_SETTINGS=$(BAD)/bad_settings.tcl \
	  $(CHECK) check_plan.tcl > $(WORK)/check_plan_bad.log
	cat $(WORK)/check_plan_bad.log
	grep -q 'utilization is' $(WORK)/check_plan_bad.log
	grep -q 'planned MX' $(WORK)/check_plan_bad.log
	grep -q 'planned south' $(WORK)/check_plan_bad.log
	grep -q 'halo' $(WORK)/check_plan_bad.log
	grep -q 'up to TopMetal1' $(WORK)/check_plan_bad.log
	grep -q 'planned 8' $(WORK)/check_plan_bad.log

# own measurements on the final database, with sign-off's extracted
# parasitics when a whole sign-off run has written them
MEASURE_DESIGN ?= $(REPAIRED)/6_final.odb
MEASURE_SPEF ?= ../build/signoff-full/parasitics
MEASURE_LOG ?= $(WORK)/measure.log
MEASURE = MEASURE_SDC=../constraints/bfi_func.sdc SRAM_VIEWS=$(WORK)/lib FLOW_HOME=$(FLOW_HOME) $(OPENROAD) measure.tcl
measure: $(MEASURE_DESIGN) lib/clocks.tcl
	MEASURE_DESIGN=$< $(if $(wildcard $(MEASURE_SPEF)/slow_1p08V_125C.spef), \
	  MEASURE_SPEF_SLOW=$(MEASURE_SPEF)/slow_1p08V_125C.spef MEASURE_SPEF_FAST=$(MEASURE_SPEF)/fast_1p32V_m40C.spef \
	  MEASURE_SPEF_TYP=$(MEASURE_SPEF)/typ_1p20V_25C.spef) \
	  $(MEASURE) > $(MEASURE_LOG); status=$$?; cat $(MEASURE_LOG); exit $$status

# the tree stage's database, before the macro clocks and the axi_clk balance
measure-bad: $(RESULTS)/4_1_cts.odb lib/clocks.tcl
	! MEASURE_DESIGN=$< $(MEASURE) > $(WORK)/measure_bad.log
	grep -q 'A_CLK has no core_clk' $(WORK)/measure_bad.log
	grep -q 'means .* apart at slow' $(WORK)/measure_bad.log

# slack per clock, at the macro pins and through the clear arcs, one session a
# corner, in func at the base and the eco118 periods and in shift
SLACK_PARASITICS ?= ../build/signoff-full/parasitics
SLACK_DESIGN ?= $(REPAIRED)/6_final.odb
SLACK_LOG ?= $(WORK)/slack.log
slack_run = CORE_PERIOD=$(2) SLACK_MODE=$(1) SLACK_CORNER=$$corner SLACK_DESIGN=$< SLACK_SDC=../constraints/bfi_$(1).sdc \
	SLACK_SPEF=$(SLACK_PARASITICS)/$$view.spef SRAM_VIEWS=$(WORK)/lib FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) slack.tcl | sed -n -e "s/^slack /$(1) $(2) /p" -e "s/^gate /$(1) $(2) gate /p"
slack: $(SLACK_DESIGN) slack.tcl
	{ for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; view=$${pair#*:}; \
	  test -s $(SLACK_PARASITICS)/$$view.spef || { echo "no parasitics $(SLACK_PARASITICS)/$$view.spef"; exit 1; }; \
	  $(call slack_run,func,8.771); \
	  $(call slack_run,func,8.474); \
	  $(call slack_run,shift,40); \
	done; } | tee $(SLACK_LOG)
	test `grep -v ' gate ' $(SLACK_LOG) | grep -c '^[a-z]* [0-9.]* [a-z]* '` -eq 58

# The wire estimate (bfi/setRC.tcl) is fitted layer by layer to sign-off's
# extraction of a routed base: this writes the fit and its table from the
# base database and the parasitics of 'signoff run --only parasitics'.
RC_PARASITICS ?= ../build/signoff-base/parasitics
$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb ;

rc-correlate: $(RESULTS)/6_final.def lib/rc_correlate.py
	python3 lib/rc_correlate.py $< $(RC_PARASITICS)/slow_1p08V_125C.spef \
	  --kit $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --tcl $(WORK)/setRC.tcl > $(WORK)/rc_correlate.txt
	cat $(WORK)/rc_correlate.txt

clean:
	rm -rf $(WORK)

include views.mk
include tree_trial.mk
include frozen.mk
include paths.mk
include congestion.mk
include tree.mk
include macro_diode.mk
