name,figure,value
colesberg,bench_cm_to_eb_cycles_bank0,7
colesberg,bench_cm_to_eb_cycles_bank1,7
colesberg,bench_cm_to_eb_cycles_bank2,7
colesberg,bench_cm_to_eb_cycles_bank3,7
colesberg,bench_cycles,55514
colesberg,bench_fp_to_fp_lclk,2212
colesberg,bench_vt15_delivered,1344
colesberg,cell_area_um2,711459
colesberg,core_area_um2,5.62827e+06
colesberg,die_area_um2,1.00807e+07
colesberg,excepted_endpoints,6806
colesberg,exceptions,35
colesberg,hold_slack_ns,0.012584
colesberg,max_delays_ns,9.6
colesberg,multicycles,3
colesberg,period_ns,9.645
colesberg,power_mw,145.808
colesberg,setup_slack_ns,0.576144
colesberg,synth_cells,19540
colesberg,timed_endpoints,42299
colesberg,wire_length_um,2.53853e+06
