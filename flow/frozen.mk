FROZEN_START ?= $(WORK)/results/ihp-sg13g2/bfi/repaired/6_final.odb
FROZEN_FINAL ?= $(WORK)/results/ihp-sg13g2/bfi/eco118/6_final.odb
FROZEN_BAD = $(WORK)/frozen-bad
FROZEN_CHECK = $(OPENROAD) check_frozen.tcl

.PHONY: check-frozen check-frozen-bad

# macros and power grid of the ECO revision against the database it started from
check-frozen:
	mkdir -p $(WORK)
	FROZEN_START=$(FROZEN_START) FROZEN_FINAL=$(FROZEN_FINAL) $(FROZEN_CHECK) > $(WORK)/check_frozen.log; \
	  status=$$?; cat $(WORK)/check_frozen.log; exit $$status

# a moved macro and a shortened VDD strap, each of which must fail
check-frozen-bad:
	mkdir -p $(FROZEN_BAD)
	FROZEN_START=$(FROZEN_START) FROZEN_BAD=$(FROZEN_BAD)/move_macro.odb $(OPENROAD) ../tests/cases/frozen_move_macro.tcl
	FROZEN_START=$(FROZEN_START) FROZEN_BAD=$(FROZEN_BAD)/cut_strap.odb $(OPENROAD) ../tests/cases/frozen_cut_strap.tcl
	! FROZEN_START=$(FROZEN_START) FROZEN_FINAL=$(FROZEN_BAD)/move_macro.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/move_macro.log
	cat $(FROZEN_BAD)/move_macro.log
	grep -q 'macro .* moved from' $(FROZEN_BAD)/move_macro.log
	grep -q '^check_frozen: FAIL' $(FROZEN_BAD)/move_macro.log
	! FROZEN_START=$(FROZEN_START) FROZEN_FINAL=$(FROZEN_BAD)/cut_strap.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/cut_strap.log
	cat $(FROZEN_BAD)/cut_strap.log
	grep -q 'lacks 1 of .* grid shapes' $(FROZEN_BAD)/cut_strap.log
	grep -q 'lacks VDD TopMetal1' $(FROZEN_BAD)/cut_strap.log
	grep -q '^check_frozen: FAIL' $(FROZEN_BAD)/cut_strap.log
	! FROZEN_START=$(FROZEN_START) FROZEN_FINAL=$(FROZEN_BAD)/missing.odb $(FROZEN_CHECK) > $(FROZEN_BAD)/missing.log
	cat $(FROZEN_BAD)/missing.log
	grep -q 'cannot be read' $(FROZEN_BAD)/missing.log
	FROZEN_START=$(FROZEN_START) FROZEN_FINAL=$(FROZEN_START) $(FROZEN_CHECK) > $(FROZEN_BAD)/same.log
	cat $(FROZEN_BAD)/same.log
	grep -q '^check_frozen: PASS' $(FROZEN_BAD)/same.log
