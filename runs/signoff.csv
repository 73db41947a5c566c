name,figure,value
passaic_sctx,bench_chip_rate_mcps,10.24
passaic_sctx,bench_strobe_to_chip_max,2
passaic_sctx,bench_strobe_to_chip_spread,0
passaic_sctx,cell_area_um2,708164
passaic_sctx,core_area_um2,6.79533e+06
passaic_sctx,die_area_um2,6.90748e+06
passaic_sctx,excepted_endpoints,304
passaic_sctx,exceptions,10
passaic_sctx,hold_slack_ns,0.064311
passaic_sctx,max_delays_ns,13.333
passaic_sctx,period_ns,13.333
passaic_sctx,power_mw,82.9217
passaic_sctx,setup_slack_ns,0.289893
passaic_sctx,synth_cells,47430
passaic_sctx,timed_endpoints,68094
passaic_sctx,wire_length_um,3.41566e+06
