name,figure,value
mrr_resolver,bench_alignment_cycles,23
mrr_resolver,bench_cycles_per_pixel,128
mrr_resolver,cell_area_um2,547887
mrr_resolver,core_area_um2,1.35213e+06
mrr_resolver,die_area_um2,1.37208e+06
mrr_resolver,excepted_endpoints,0
mrr_resolver,exceptions,11
mrr_resolver,hold_slack_ns,0.082472
mrr_resolver,period_ns,7.2727
mrr_resolver,power_mw,45.2892
mrr_resolver,setup_slack_ns,0.246696
mrr_resolver,synth_cells,25963
mrr_resolver,timed_endpoints,46835
mrr_resolver,wire_length_um,1.70579e+06
mrr_top,bench_alignment_cycles,23
mrr_top,bench_cycles_per_pixel,128
mrr_top,cell_area_um2,200032
mrr_top,core_area_um2,7.02414e+06
mrr_top,die_area_um2,7.45392e+06
mrr_top,excepted_endpoints,3656
mrr_top,exceptions,37
mrr_top,hold_slack_ns,0.081248
mrr_top,max_delays_ns,67.2727
mrr_top,period_ns,7.2727
mrr_top,power_mw,193.671
mrr_top,setup_slack_ns,0.191332
mrr_top,synth_cells,6152
mrr_top,timed_endpoints,20782
mrr_top,wire_length_um,1.71381e+06
