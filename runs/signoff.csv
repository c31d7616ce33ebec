name,figure,value
zt_pipe,bench_early_reject_share,0.1531
zt_pipe,bench_notice_latency_cycles,6
zt_pipe,bench_quads_per_cycle,2
zt_pipe,bench_reorder_share,0.1408
zt_pipe,cell_area_um2,6631.6
zt_pipe,core_area_um2,12794.9
zt_pipe,die_area_um2,13869.8
zt_pipe,excepted_endpoints,0
zt_pipe,exceptions,2
zt_pipe,hold_slack_ns,0.006447
zt_pipe,period_ns,1
zt_pipe,power_mw,31.4102
zt_pipe,setup_slack_ns,0.026451
zt_pipe,synth_cells,30283
zt_pipe,timed_endpoints,43470
zt_pipe,wire_length_um,269740
zt_slice,bench_early_reject_share,0.1531
zt_slice,bench_notice_latency_cycles,6
zt_slice,bench_quads_per_cycle,2
zt_slice,bench_reorder_share,0.1408
zt_slice,cell_area_um2,7471.07
zt_slice,core_area_um2,119803
zt_slice,die_area_um2,120224
zt_slice,excepted_endpoints,0
zt_slice,exceptions,2
zt_slice,hold_slack_ns,0.008196
zt_slice,period_ns,1
zt_slice,power_mw,165.275
zt_slice,setup_slack_ns,0.032806
zt_slice,synth_cells,27466
zt_slice,timed_endpoints,40838
zt_slice,wire_length_um,1.44038e+06
