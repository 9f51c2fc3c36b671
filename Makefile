THREADS ?= 4
SIGNOFF = signoff run signoff/bfi.toml
PLACED = build/flow/results/ihp-sg13g2/bfi/base/3_3_place_gp.odb
SYNTHESIZED = build/flow/results/ihp-sg13g2/bfi/base/1_2_yosys.v

export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

include tests/unit/unit.mk
include tests/unit/ports.mk
include tests/unit/engine.mk

# Icarus 13 cannot elaborate the scheduler's struct member selects, so the
# four-state run takes the RTL through Yosys first
FOURSTATE_INPUT = elaborated
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk

.PHONY: test model-test vectors-check unit bench mutants flow place early flow-checks reset-check \
  functional physical image

# power table against bad inputs, with no build
.PHONY: power-table-bad
power-table-bad:
	$(MAKE) -C flow -f power.mk power-table-bad

# the continuous integration command; the flow starts first and the functional
# checks share the other job slots
test:
	$(MAKE) --no-print-directory -j 3 -O physical functional
	@echo "test: 2 passed, 0 failed"

functional: model-test vectors-check unit fourstate fourstate-bad bench mutants

physical: place early flow-checks reset-check scan-shift scan-shift-bad lyrdb-count-bad antenna-match-bad \
  power-table-bad

# reference model and its vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors-check:
	mkdir -p build/vectors-check
	cp -r tests/cases/. build/vectors-check/
	python3 model/gen_vectors.py
	git diff --exit-code --stat -- tests/cases || { cp -r build/vectors-check/. tests/cases/; echo "tests/cases differ from the generator"; exit 1; }

unit: unit-datapath unit-ports unit-engine

# testbench and mutants through the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench,coverage -j $(THREADS) --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants -j $(THREADS) --out build/signoff-mutants

# flow through global placement, then the early sign-off on the placed database
place:
	$(MAKE) -C flow THREADS=$(THREADS) place image

# the flow's own make decides what to rebuild; these files wait for it
$(PLACED) $(SYNTHESIZED): place ;

early: place
	$(SIGNOFF) --early $(PLACED) -j $(THREADS) --out build/signoff-early

flow-checks: place
	$(MAKE) -C flow THREADS=$(THREADS) check check-bad leaf-compare-bad

# shift through every chain of the placed netlist
scan-shift scan-shift-bad: place

reset-check: place
	python3 scripts/check_resets.py $(SYNTHESIZED)
	! python3 scripts/check_resets.py tests/cases/reset_bad.v > build/reset_bad.log
	grep -q 'without a synchronizer' build/reset_bad.log
	! python3 scripts/check_resets.py tests/cases/reset_bad_toggle.v > build/reset_bad_toggle.log
	grep -q 'overrun_toggle.*event toggle clocked by core_clk, reset by u_core_reset_sync' build/reset_bad_toggle.log
	grep -q 'state.*clocked by core_clk, reset by u_axi_reset_sync' build/reset_bad_toggle.log

# The flow from a clean checkout to GDS, then sign-off and the project's own
# checks on the final database of each revision: the base at 114 MHz, then
# eco118, made by timing ECO rounds on the final base database. The checks of
# a revision run one after the other under -k, so a failed sign-off run does
# not stop them.
FINAL = build/flow/results/ihp-sg13g2/bfi/repaired
FINAL_CHECKS = final-measure final-resets final-scan final-slack
ECO118 = build/flow/results/ihp-sg13g2/bfi/eco118
ECO118_CHECKS = eco118-measure eco118-resets eco118-scan eco118-slack eco118-frozen

.PHONY: $(FINAL_CHECKS) $(ECO118_CHECKS)

final-measure:
	$(MAKE) -C flow measure measure-bad

final-resets:
	python3 scripts/check_resets.py $(FINAL)/6_final.v

final-scan:
	$(MAKE) scan-shift scan-shift-bad SCAN_DATABASE=$(FINAL)/6_final.odb SCAN_BUILD=build/scan-final

# slack per clock of the base database at 114 MHz and against the eco118
# periods, with sign-off's parasitics (design review R12)
final-slack:
	$(MAKE) -C flow slack

eco118-measure:
	$(MAKE) -C flow measure MEASURE_DESIGN=../$(ECO118)/6_final.odb \
	  MEASURE_SPEF=../build/signoff-eco118/parasitics MEASURE_LOG=../build/flow/measure_eco118.log

eco118-resets:
	python3 scripts/check_resets.py $(ECO118)/6_final.v

eco118-scan:
	$(MAKE) scan-shift SCAN_DATABASE=$(ECO118)/6_final.odb SCAN_BUILD=build/scan-eco118

eco118-slack:
	$(MAKE) -C flow slack SLACK_DESIGN=../$(ECO118)/6_final.odb \
	  SLACK_PARASITICS=../build/signoff-eco118/parasitics SLACK_LOG=../build/flow/slack_eco118.log

# macros and grid of eco118 against the base database, and the check on a
# moved macro and a cut strap
eco118-frozen:
	$(MAKE) -C flow check-frozen check-frozen-bad

.PHONY: signoff signoff-base signoff-eco118 signoff-run signoff-eco118-run views views-eco118

# The recorded runs used eight threads; the routers' results depend on it.
SIGNOFF_THREADS = 8
SIGNOFF_ECO118 = signoff run signoff/bfi_eco118.toml

# Both revisions are built and judged even when the base fails a check, and
# the status is non-zero if either fails.
signoff:
	@base=0; eco118=0; \
	$(MAKE) signoff-base || base=$$?; \
	$(MAKE) signoff-eco118 || eco118=$$?; \
	verdict() { if [ $$1 -eq 0 ]; then echo PASS; else echo "FAIL (exit $$1)"; fi; }; \
	echo "make signoff: base $$(verdict $$base), eco118 $$(verdict $$eco118)"; \
	test $$base -eq 0 && test $$eco118 -eq 0

signoff-base:
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) gds
	$(SIGNOFF) --only parasitics -D variant=base -j $(SIGNOFF_THREADS) --out build/signoff-base
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) eco1
	$(SIGNOFF) --only parasitics -D variant=eco1 -j $(SIGNOFF_THREADS) --out build/signoff-eco1
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) repaired
	$(MAKE) -k -j 1 signoff-run $(FINAL_CHECKS)

signoff-run:
	$(SIGNOFF) --record -j $(SIGNOFF_THREADS) --out build/signoff-full

# the first eco118 round reads the final base's extraction, each later round
# the extraction of the round before
signoff-eco118:
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) repaired
	$(SIGNOFF) --only parasitics -j $(SIGNOFF_THREADS) --out build/signoff-repaired
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) eco118_1
	$(SIGNOFF_ECO118) --only parasitics -D variant=eco118_1 -j $(SIGNOFF_THREADS) --out build/signoff-eco118_1
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) eco118_2
	$(SIGNOFF_ECO118) --only parasitics -D variant=eco118_2 -j $(SIGNOFF_THREADS) --out build/signoff-eco118_2
	$(MAKE) -C flow THREADS=$(SIGNOFF_THREADS) eco118
	$(MAKE) -k -j 1 signoff-eco118-run $(ECO118_CHECKS)

signoff-eco118-run:
	$(SIGNOFF_ECO118) --record -j $(SIGNOFF_THREADS) --out build/signoff-eco118

# Whether two build folders hold the same layouts: each variant's final
# database byte for byte and its GDS record for record, dates aside. OTHER
# names the other build folder, such as that of a clean checkout's
# 'make signoff'.
OTHER ?=
SAME_VARIANTS = base eco1 eco2 repaired eco118_1 eco118_2 eco118
.PHONY: same-build gds-same-bad
same-build:
	@test -n "$(OTHER)" || { echo "same-build: OTHER is not set"; exit 1; }
	@status=0; for v in $(SAME_VARIANTS); do \
	  a=build/flow/results/ihp-sg13g2/bfi/$$v; b=$(OTHER)/flow/results/ihp-sg13g2/bfi/$$v; \
	  if cmp -s $$a/6_final.odb $$b/6_final.odb; then echo "same-build: $$v 6_final.odb equal"; \
	  else echo "same-build: FAIL $$v 6_final.odb differs or is missing"; status=1; fi; \
	  out=`python3 scripts/gds_same.py $$a/6_final.gds $$b/6_final.gds`; rc=$$?; echo "$$v $$out"; \
	  test $$rc -eq 0 || status=1; \
	done; exit $$status

# one changed coordinate in a copy of the final GDS, which must fail
gds-same-bad:
	mkdir -p build/gds-same-bad
	python3 tests/cases/gds_flip.py $(FINAL)/6_final.gds build/gds-same-bad/flipped.gds
	python3 scripts/gds_same.py $(FINAL)/6_final.gds $(FINAL)/6_final.gds
	! python3 scripts/gds_same.py $(FINAL)/6_final.gds build/gds-same-bad/flipped.gds > build/gds-same-bad/log
	cat build/gds-same-bad/log
	grep -q 'gds_same: FAIL record' build/gds-same-bad/log

# The kit's antenna deck on the final GDS of a variant (repaired, the base, by
# default; eco118 for the other revision), apart from sign-off, whose antenna
# check reads the routed database. Two threads; about half an hour.
# KLayout resolves a relative report path from the GDS's folder, so every path
# given to it is absolute. ANTENNA_STRICT=1 runs a copy of the deck, written
# into the build folder at run time, that does not count a driver which only a
# higher metal joins to the gate (the kit's deck does), so that each gate's
# ratio is judged on the metal below the first join. ANTENNA_BUILD names
# another build folder, whose GDS is read and into which the report goes.
ANTENNA_VARIANT ?= repaired
ANTENNA_STRICT ?=
ANTENNA_BUILD ?= $(CURDIR)/build
ANTENNA_GDS = $(abspath $(ANTENNA_BUILD))/flow/results/ihp-sg13g2/bfi/$(ANTENNA_VARIANT)/6_final.gds
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT = $(abspath $(ANTENNA_BUILD))/antenna-deck-$(ANTENNA_VARIANT)$(if $(ANTENNA_STRICT),-strict)
ANTENNA_DECK = $(if $(ANTENNA_STRICT),$(ANTENNA_OUT)/antenna_strict.drc,$(ANTENNA_KIT_DECKS)/antenna.drc)
.PHONY: antenna-deck lyrdb-count-bad antenna-match-bad
antenna-deck:
	test -s $(ANTENNA_GDS)
	rm -rf $(ANTENNA_OUT) && mkdir -p $(ANTENNA_OUT)
ifneq ($(ANTENNA_STRICT),)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	! cmp -s $(ANTENNA_KIT_DECKS)/antenna.drc $(ANTENNA_DECK)
endif
	klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS) \
	  -rd topcell=bfi -rd report=$(ANTENNA_OUT)/antenna.lyrdb -rd threads=2 -rd log=$(ANTENNA_OUT)/antenna.log \
	  > $(ANTENNA_OUT)/klayout.log 2>&1
	! grep -q '^ERROR' $(ANTENNA_OUT)/klayout.log
	python3 scripts/lyrdb_count.py $(ANTENNA_OUT)/antenna.lyrdb

# a report with one marker and a missing report, on each of which the count must fail
lyrdb-count-bad:
	mkdir -p build/lyrdb-count-bad
	! python3 scripts/lyrdb_count.py tests/cases/one_marker.lyrdb > build/lyrdb-count-bad/one.log
	grep -q '^ANT.a: 1$$' build/lyrdb-count-bad/one.log
	grep -q '^lyrdb_count: FAIL$$' build/lyrdb-count-bad/one.log
	! python3 scripts/lyrdb_count.py build/lyrdb-count-bad/missing.lyrdb > build/lyrdb-count-bad/missing.log
	grep -q 'cannot be read' build/lyrdb-count-bad/missing.log

# scripts/antenna_match.py names the pin of a gate that one pin matches, and
# fails where two pins match it and where there is nothing to match
antenna-match-bad:
	mkdir -p build/antenna-match-bad
	python3 scripts/antenna_match.py tests/cases/strict_gate.lyrdb tests/cases/macro_antenna_one.txt > build/antenna-match-bad/one.log
	grep -q 'A_ADDR\[0\] on net_a' build/antenna-match-bad/one.log
	! python3 scripts/antenna_match.py tests/cases/strict_gate.lyrdb tests/cases/macro_antenna_two.txt > build/antenna-match-bad/two.log
	grep -q '2 pins match' build/antenna-match-bad/two.log
	grep -q '^antenna_match: FAIL$$' build/antenna-match-bad/two.log
	! python3 scripts/antenna_match.py tests/cases/strict_gate.lyrdb build/antenna-match-bad/missing.txt > build/antenna-match-bad/missing.log
	grep -q '^antenna_match: FAIL' build/antenna-match-bad/missing.log

# hand-off views of each revision
views:
	$(MAKE) -C flow THREADS=$(THREADS) views

views-eco118:
	$(MAKE) -C flow THREADS=$(THREADS) views VIEWS=../build/views-eco118 CORE_PERIOD=8.474 \
	  VIEW_DESIGN=../$(ECO118)/6_final.odb VIEW_GDS=../$(ECO118)/6_final.gds \
	  ECO_START=../$(FINAL)/6_final.odb
