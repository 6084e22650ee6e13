name,figure,value
mrr_resolver,bench_alignment_cycles,23
mrr_resolver,bench_cycles_per_pixel,128
mrr_resolver,cell_area_um2,546143
mrr_resolver,core_area_um2,1.35213e+06
mrr_resolver,die_area_um2,1.37208e+06
mrr_resolver,excepted_endpoints,0
mrr_resolver,exceptions,11
mrr_resolver,hold_slack_ns,0.085037
mrr_resolver,period_ns,7.2727
mrr_resolver,power_mw,45.3293
mrr_resolver,setup_slack_ns,0.238281
mrr_resolver,synth_cells,25881
mrr_resolver,timed_endpoints,46809
mrr_resolver,wire_length_um,1.68555e+06
mrr_top,bench_alignment_cycles,23
mrr_top,bench_cycles_per_pixel,128
mrr_top,cell_area_um2,203097
mrr_top,core_area_um2,7.02414e+06
mrr_top,die_area_um2,7.45392e+06
mrr_top,excepted_endpoints,3656
mrr_top,exceptions,37
mrr_top,hold_slack_ns,0.080861
mrr_top,max_delays_ns,67.2727
mrr_top,period_ns,7.2727
mrr_top,power_mw,193.684
mrr_top,setup_slack_ns,0.173282
mrr_top,synth_cells,6151
mrr_top,timed_endpoints,20782
mrr_top,wire_length_um,1.73673e+06
