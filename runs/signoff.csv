name,figure,value
passaic_sctx,bench_chip_rate_mcps,10.24
passaic_sctx,bench_strobe_to_chip_max,2
passaic_sctx,bench_strobe_to_chip_spread,0
passaic_sctx,cell_area_um2,701195
passaic_sctx,core_area_um2,6.79533e+06
passaic_sctx,die_area_um2,6.90748e+06
passaic_sctx,excepted_endpoints,298
passaic_sctx,exceptions,10
passaic_sctx,hold_slack_ns,0.050333
passaic_sctx,max_delays_ns,13.333
passaic_sctx,period_ns,13.333
passaic_sctx,power_mw,82.7785
passaic_sctx,setup_slack_ns,0.121777
passaic_sctx,synth_cells,47221
passaic_sctx,timed_endpoints,67412
passaic_sctx,wire_length_um,3.36035e+06
