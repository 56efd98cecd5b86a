name,figure,value
glomma_cdp,bench_fill_to_request_cycles,9
glomma_cdp,bench_fills_per_kcycle,1000
glomma_cdp,bench_prefetches_per_kcycle,1000
glomma_cdp,cell_area_um2,9141.49
glomma_cdp,core_area_um2,39275.3
glomma_cdp,die_area_um2,40136.1
glomma_cdp,excepted_endpoints,4
glomma_cdp,exceptions,4
glomma_cdp,hold_slack_ns,0.003359
glomma_cdp,max_delays_ns,0.943
glomma_cdp,period_ns,0.943
glomma_cdp,power_mw,25.9135
glomma_cdp,setup_slack_ns,0.026031
glomma_cdp,synth_cells,49203
glomma_cdp,timed_endpoints,54416
glomma_cdp,wire_length_um,422914
glomma_cdp-eco,bench_fill_to_request_cycles,9
glomma_cdp-eco,bench_fills_per_kcycle,1000
glomma_cdp-eco,bench_prefetches_per_kcycle,1000
glomma_cdp-eco,cell_area_um2,9141.49
glomma_cdp-eco,core_area_um2,39275.3
glomma_cdp-eco,die_area_um2,40136.1
glomma_cdp-eco,excepted_endpoints,1042
glomma_cdp-eco,exceptions,6
glomma_cdp-eco,hold_slack_ns,0.003359
glomma_cdp-eco,max_delays_ns,0.943
glomma_cdp-eco,multicycles,3
glomma_cdp-eco,period_ns,0.943
glomma_cdp-eco,power_mw,25.9135
glomma_cdp-eco,setup_slack_ns,0.026031
glomma_cdp-eco,synth_cells,49376
glomma_cdp-eco,timed_endpoints,54416
glomma_cdp-eco,wire_length_um,422973
