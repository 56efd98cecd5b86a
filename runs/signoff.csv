name,figure,value
glomma_cdp,bench_fill_to_request_cycles,9
glomma_cdp,bench_fills_per_kcycle,1000
glomma_cdp,bench_prefetches_per_kcycle,1000
glomma_cdp,cell_area_um2,9194
glomma_cdp,core_area_um2,39275.3
glomma_cdp,die_area_um2,40136.1
glomma_cdp,excepted_endpoints,4
glomma_cdp,exceptions,4
glomma_cdp,hold_slack_ns,0.012876
glomma_cdp,max_delays_ns,0.943
glomma_cdp,period_ns,0.943
glomma_cdp,power_mw,25.6118
glomma_cdp,setup_slack_ns,0.123738
glomma_cdp,synth_cells,48977
glomma_cdp,timed_endpoints,54434
glomma_cdp,wire_length_um,430665
glomma_cdp_1200,bench_fill_to_request_cycles,9
glomma_cdp_1200,bench_fills_per_kcycle,1000
glomma_cdp_1200,bench_prefetches_per_kcycle,1000
glomma_cdp_1200,cell_area_um2,9194
glomma_cdp_1200,core_area_um2,39275.3
glomma_cdp_1200,die_area_um2,40136.1
glomma_cdp_1200,excepted_endpoints,4
glomma_cdp_1200,exceptions,4
glomma_cdp_1200,hold_slack_ns,0.012876
glomma_cdp_1200,max_delays_ns,0.833
glomma_cdp_1200,period_ns,0.833
glomma_cdp_1200,power_mw,29.0356
glomma_cdp_1200,setup_slack_ns,0.013738
glomma_cdp_1200,synth_cells,48977
glomma_cdp_1200,timed_endpoints,54434
glomma_cdp_1200,wire_length_um,430665
glomma_cdp_rect,bench_fill_to_request_cycles,9
glomma_cdp_rect,bench_fills_per_kcycle,1000
glomma_cdp_rect,bench_prefetches_per_kcycle,1000
glomma_cdp_rect,cell_area_um2,9146.02
glomma_cdp_rect,core_area_um2,28256.3
glomma_cdp_rect,die_area_um2,29002.2
glomma_cdp_rect,excepted_endpoints,4
glomma_cdp_rect,exceptions,4
glomma_cdp_rect,hold_slack_ns,0.013278
glomma_cdp_rect,max_delays_ns,0.833
glomma_cdp_rect,period_ns,0.833
glomma_cdp_rect,power_mw,29.0369
glomma_cdp_rect,setup_slack_ns,0.02583
glomma_cdp_rect,synth_cells,48977
glomma_cdp_rect,timed_endpoints,54434
glomma_cdp_rect,wire_length_um,421692
glomma_cdp_tlb2k,bench_fill_to_request_cycles,9
glomma_cdp_tlb2k,bench_fills_per_kcycle,1000
glomma_cdp_tlb2k,bench_prefetches_per_kcycle,1000
glomma_cdp_tlb2k,cell_area_um2,11166.8
glomma_cdp_tlb2k,core_area_um2,37251.6
glomma_cdp_tlb2k,die_area_um2,38107.7
glomma_cdp_tlb2k,excepted_endpoints,4
glomma_cdp_tlb2k,exceptions,4
glomma_cdp_tlb2k,hold_slack_ns,0.01287
glomma_cdp_tlb2k,max_delays_ns,0.833
glomma_cdp_tlb2k,period_ns,0.833
glomma_cdp_tlb2k,power_mw,30.5132
glomma_cdp_tlb2k,setup_slack_ns,0.017796
glomma_cdp_tlb2k,synth_cells,57897
glomma_cdp_tlb2k,timed_endpoints,66982
glomma_cdp_tlb2k,wire_length_um,531689
