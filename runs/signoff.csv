name,figure,value
bfi,bench_block_cycles,22843
bfi,cell_area_um2,987220
bfi,core_area_um2,4.85799e+06
bfi,die_area_um2,4.97062e+06
bfi,excepted_endpoints,12184
bfi,exceptions,8
bfi,hold_slack_ns,0.055391
bfi,max_delays_ns,15
bfi,period_ns,8.771
bfi,power_mw,70.7598
bfi,setup_slack_ns,0.312759
bfi,synth_cells,105538
bfi,timed_endpoints,38675
bfi,wire_length_um,4.27109e+06
