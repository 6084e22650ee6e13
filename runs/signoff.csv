name,figure,value
mrr_resolver,bench_alignment_cycles,23
mrr_resolver,bench_cycles_per_pixel,128
mrr_resolver,cell_area_um2,550079
mrr_resolver,core_area_um2,1.36254e+06
mrr_resolver,die_area_um2,1.38257e+06
mrr_resolver,excepted_endpoints,0
mrr_resolver,exceptions,11
mrr_resolver,hold_slack_ns,0.080653
mrr_resolver,period_ns,7.2727
mrr_resolver,power_mw,45.4676
mrr_resolver,setup_slack_ns,0.326056
mrr_resolver,synth_cells,25690
mrr_resolver,timed_endpoints,46718
mrr_resolver,wire_length_um,1.68031e+06
mrr_top,bench_alignment_cycles,23
mrr_top,bench_cycles_per_pixel,128
mrr_top,cell_area_um2,201580
mrr_top,core_area_um2,7.0717e+06
mrr_top,die_area_um2,7.50298e+06
mrr_top,excepted_endpoints,3660
mrr_top,exceptions,37
mrr_top,hold_slack_ns,0.080337
mrr_top,max_delays_ns,67.2727
mrr_top,period_ns,7.2727
mrr_top,power_mw,194.247
mrr_top,setup_slack_ns,0.177494
mrr_top,synth_cells,6072
mrr_top,timed_endpoints,20784
mrr_top,wire_length_um,1.7376e+06
