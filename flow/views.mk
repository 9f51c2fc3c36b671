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
