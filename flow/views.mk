VIEWS ?= ../build/views
VIEW_DESIGN ?= $(REPAIRED)/6_final.odb
VIEW_GDS ?= $(REPAIRED)/6_final.gds
VIEW_SDC ?= ../constraints/bfi_func.sdc
VIEW_PARASITICS ?= extract
VIEW_CORNERS = slow typ fast
VIEW_FILES = $(VIEWS)/bfi.gds $(VIEWS)/bfi.lef $(VIEWS)/bfi.v \
  $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/bfi_$(corner),.lib .spef .sdc))

.PHONY: views

views: $(VIEW_FILES)

$(VIEWS)/bfi.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

# One openroad session a corner: with several corners loaded, every model
# takes the slow corner's clock-to-output.
$(VIEWS)/bfi_%.lib $(VIEWS)/bfi_%.spef $(VIEWS)/bfi_%.sdc: $(VIEW_DESIGN) $(VIEW_SDC) $(SRAM_LIBS) views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DESIGN=$(VIEW_DESIGN) VIEW_SDC=$(VIEW_SDC) \
	  VIEW_PARASITICS=$(VIEW_PARASITICS) VIEWS=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SRAM_LIB_DIR=$(WORK)/lib $(OPENROAD) -log $(VIEWS)/bfi_$*.log views.tcl

# the typical run also writes the abstract and the netlist
$(VIEWS)/bfi.lef $(VIEWS)/bfi.v: $(VIEWS)/bfi_typ.lib ;

# scan chains as traced in the database, and the ECO's change list against
# the database it started from when ECO_START names one
ECO_START ?=
SCAN_ORDER_BAD = $(WORK)/views-bad

views: $(VIEWS)/bfi_scan_chains.txt

$(VIEWS)/bfi_scan_chains.txt: $(VIEW_DESIGN) lib/scan_order.tcl lib/scan.tcl
	mkdir -p $(@D)
	SCAN_ORDER_DESIGN=$(VIEW_DESIGN) SCAN_ORDER_OUT=$@ $(OPENROAD) -log $(VIEWS)/bfi_scan_chains.log lib/scan_order.tcl

ifneq ($(ECO_START),)
views: $(VIEWS)/bfi_eco_changes.txt

$(VIEWS)/bfi_eco_changes.txt: $(ECO_START) $(VIEW_DESIGN) lib/eco_changes.tcl
	mkdir -p $(@D)
	ECO_START=$(ECO_START) ECO_FINAL=$(VIEW_DESIGN) ECO_CHANGES_OUT=$@ $(OPENROAD) -log $(VIEWS)/bfi_eco_changes.log lib/eco_changes.tcl
endif

.PHONY: scan-order-bad

# a chain cut at one scan input, which must fail
scan-order-bad: $(VIEW_DESIGN) ../tests/cases/scan_order_cut.tcl lib/scan_order.tcl
	mkdir -p $(SCAN_ORDER_BAD)
	SCAN_CUT_DESIGN=$(VIEW_DESIGN) SCAN_CUT_BAD=$(SCAN_ORDER_BAD)/cut_scd.odb $(OPENROAD) ../tests/cases/scan_order_cut.tcl
	! SCAN_ORDER_DESIGN=$(SCAN_ORDER_BAD)/cut_scd.odb SCAN_ORDER_OUT=$(SCAN_ORDER_BAD)/cut_scd.txt \
	  $(OPENROAD) lib/scan_order.tcl > $(SCAN_ORDER_BAD)/cut_scd.log
	cat $(SCAN_ORDER_BAD)/cut_scd.log
	grep -q 'does not reach scan_out' $(SCAN_ORDER_BAD)/cut_scd.log
	grep -q '^scan_order: FAIL' $(SCAN_ORDER_BAD)/cut_scd.log
	test ! -e $(SCAN_ORDER_BAD)/cut_scd.txt
