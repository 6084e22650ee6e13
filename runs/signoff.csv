name,figure,value
mrr_resolver,bench_cycles_per_pixel,128.02
mrr_resolver,cell_area_um2,561584
mrr_resolver,core_area_um2,1.36254e+06
mrr_resolver,die_area_um2,1.38257e+06
mrr_resolver,excepted_endpoints,0
mrr_resolver,exceptions,8
mrr_resolver,hold_slack_ns,0.09249
mrr_resolver,period_ns,7.2727
mrr_resolver,power_mw,48.9117
mrr_resolver,setup_slack_ns,0.078474
mrr_resolver,synth_cells,25739
mrr_resolver,timed_endpoints,36170
mrr_resolver,wire_length_um,1.66808e+06
