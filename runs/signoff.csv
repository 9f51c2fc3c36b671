name,figure,value
bfi,bench_block_cycles,22843
bfi,cell_area_um2,1.11723e+06
bfi,core_area_um2,4.85799e+06
bfi,die_area_um2,4.97062e+06
bfi,excepted_endpoints,12868
bfi,exceptions,8
bfi,hold_slack_ns,0.043609
bfi,max_delays_ns,15
bfi,period_ns,8.771
bfi,power_mw,77.6925
bfi,setup_slack_ns,0.302695
bfi,synth_cells,127298
bfi,timed_endpoints,40737
bfi,wire_length_um,4.65427e+06
