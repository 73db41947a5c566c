name,figure,value
passaic_sctx,bench_chip_rate_mcps,10.24
passaic_sctx,bench_strobe_to_chip_max,2
passaic_sctx,bench_strobe_to_chip_spread,0
passaic_sctx,cell_area_um2,709743
passaic_sctx,core_area_um2,6.79533e+06
passaic_sctx,die_area_um2,6.90748e+06
passaic_sctx,excepted_endpoints,306
passaic_sctx,exceptions,10
passaic_sctx,hold_slack_ns,0.036853
passaic_sctx,max_delays_ns,13.333
passaic_sctx,period_ns,13.333
passaic_sctx,power_mw,82.9025
passaic_sctx,setup_slack_ns,0.051946
passaic_sctx,synth_cells,47323
passaic_sctx,timed_endpoints,67306
passaic_sctx,wire_length_um,3.45139e+06
