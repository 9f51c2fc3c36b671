.PHONY: congestion

# global-route demand over capacity per cell, a picture beside the layout picture
CONGESTION_DESIGN ?= $(RESULTS)/5_1_grt.odb
CONGESTION_GUIDES ?= $(RESULTS)/route.guide
congestion: $(CONGESTION_DESIGN) $(CONGESTION_GUIDES) lib/congestion.tcl lib/congestion.py lib/picture.py
	mkdir -p $(WORK)
	CONGESTION_DESIGN=$(CONGESTION_DESIGN) CONGESTION_GRID=$(WORK)/congestion.txt \
	  $(OPENROAD) lib/congestion.tcl > $(WORK)/congestion.log || { tail -3 $(WORK)/congestion.log; exit 1; }
	python3 lib/congestion.py $(WORK)/congestion.txt $(CONGESTION_GUIDES) $(WORK)/bfi_congestion.png
