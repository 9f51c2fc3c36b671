# Antenna trial: a diode beside each listed SRAM input pin on a copy of a
# routed database (bfi/macro_diode_eco.tcl), as variant macro_diode, with its
# GDS for the stricter antenna deck (make antenna-deck ANTENNA_VARIANT=macro_diode
# ANTENNA_STRICT=1). The default list is the eight pins whose gates the stricter
# deck finds over the ratio on the base's final GDS (run r15), named by
# scripts/antenna_match.py from make macro-antenna-log.
MACRO_DIODE = $(WORK)/results/ihp-sg13g2/bfi/macro_diode
MACRO_DIODE_SOURCE ?= repaired
MACRO_DIODE_PINS ?= u_spectra_b0.u_macro/A_ADDR[5] u_spectra_b3.u_macro/A_DIN[58] \
  u_spectra_b0.u_macro/A_ADDR[1] u_spectra_b0.u_macro/A_DIN[33] u_spectra_a0.u_macro/A_DIN[10] \
  u_spectra_b0.u_macro/A_DIN[50] u_spectra_b0.u_macro/A_ADDR[7] u_spectra_b0.u_macro/A_ADDR[4]
.PHONY: macro-diode
macro-diode: $(WORK)/results/ihp-sg13g2/bfi/$(MACRO_DIODE_SOURCE)/6_final.odb
	$(ORFS) FLOW_VARIANT=macro_diode ECO_SOURCE=$(MACRO_DIODE_SOURCE) MACRO_DIODE_PINS="$(MACRO_DIODE_PINS)" \
	  run RUN_SCRIPT=bfi/macro_diode_eco.tcl RUN_LOG_NAME_STEM=6_0_macro_diode
	$(ORFS) FLOW_VARIANT=macro_diode do-6_report
	cp $(MACRO_DIODE)/6_1_fill.sdc $(MACRO_DIODE)/6_final.sdc
	$(ORFS) FLOW_VARIANT=macro_diode do-gds

# the router's antenna figures of the SRAM input nets of a variant, which
# scripts/antenna_match.py matches with a deck's report
MACRO_ANTENNA_VARIANT ?= repaired
.PHONY: macro-antenna-log
macro-antenna-log: $(WORK)/results/ihp-sg13g2/bfi/$(MACRO_ANTENNA_VARIANT)/6_final.odb lib/macro_antenna.tcl
	mkdir -p ../build/macro-antenna
	MACRO_ANTENNA_DESIGN=$< $(OPENROAD) lib/macro_antenna.tcl > ../build/macro-antenna/$(MACRO_ANTENNA_VARIANT).log

# the trial followed by one scripted repair round (bfi/eco.tcl) with sign-off's
# parasitics of the trial, as variant macro_diode_r
MACRO_DIODE_PARASITICS ?= ../build/signoff-macro_diode/parasitics
MACRO_DIODE_R = $(WORK)/results/ihp-sg13g2/bfi/macro_diode_r
.PHONY: macro-diode-round
macro-diode-round: $(MACRO_DIODE)/6_final.odb
	$(call eco_round,macro_diode_r,$(MACRO_DIODE_PARASITICS),macro_diode)
	$(ORFS) FLOW_VARIANT=macro_diode_r do-6_report
	cp $(MACRO_DIODE_R)/6_1_fill.sdc $(MACRO_DIODE_R)/6_final.sdc
	$(ORFS) FLOW_VARIANT=macro_diode_r do-gds
