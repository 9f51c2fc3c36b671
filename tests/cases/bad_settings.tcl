set env(MAX_ROUTING_LAYER) TopMetal1
set env(SCAN_CHAINS) 6
