name,figure,value
bfi,bench_block_cycles,22843
bfi,cell_area_um2,1.08388e+06
bfi,core_area_um2,4.85799e+06
bfi,die_area_um2,4.97062e+06
bfi,excepted_endpoints,90834
bfi,exceptions,17
bfi,hold_slack_ns,0.028066
bfi,max_delays_ns,45
bfi,multicycles,4
bfi,period_ns,8.771
bfi,power_mw,60.8435
bfi,setup_slack_ns,0.091563
bfi,synth_cells,118697
bfi,timed_endpoints,44589
bfi,wire_length_um,4.63939e+06
bfi-eco118,bench_block_cycles,22843
bfi-eco118,cell_area_um2,1.08487e+06
bfi-eco118,core_area_um2,4.85799e+06
bfi-eco118,die_area_um2,4.97062e+06
bfi-eco118,eco_cells,153
bfi-eco118,excepted_endpoints,90878
bfi-eco118,exceptions,17
bfi-eco118,hold_slack_ns,0.04941
bfi-eco118,max_delays_ns,45
bfi-eco118,multicycles,4
bfi-eco118,period_ns,8.474
bfi-eco118,power_mw,63.0039
bfi-eco118,setup_slack_ns,0.009413
bfi-eco118,synth_cells,118697
bfi-eco118,timed_endpoints,44611
bfi-eco118,wire_length_um,4.64014e+06
