name,figure,value
zt_pipe,bench_early_reject_share,0.1529
zt_pipe,bench_notice_latency_cycles,6
zt_pipe,bench_quads_per_cycle,2
zt_pipe,bench_reorder_share,0.1425
zt_pipe,cell_area_um2,6554.69
zt_pipe,core_area_um2,12668.2
zt_pipe,die_area_um2,13687.4
zt_pipe,excepted_endpoints,0
zt_pipe,exceptions,2
zt_pipe,hold_slack_ns,0.007085
zt_pipe,period_ns,1
zt_pipe,power_mw,31.4917
zt_pipe,setup_slack_ns,0.022989
zt_pipe,synth_cells,31016
zt_pipe,timed_endpoints,42654
zt_pipe,wire_length_um,261893
