name,figure,value
mtu_bank,bench_cycles,2400
mtu_bank,bench_hit_latency_max_cycles,7
mtu_bank,bench_lookups_per_cycle,1.999
mtu_bank,cell_area_um2,5622.5
mtu_bank,core_area_um2,23487.7
mtu_bank,die_area_um2,23615.8
mtu_bank,excepted_endpoints,0
mtu_bank,exceptions,4
mtu_bank,hold_slack_ns,0.005361
mtu_bank,period_ns,1.25
mtu_bank,power_mw,64.3809
mtu_bank,setup_slack_ns,0.066622
mtu_bank,synth_cells,26155
mtu_bank,timed_endpoints,34646
mtu_bank,wire_length_um,426777
mtu_top,bench_cycles,2400
mtu_top,bench_hit_latency_max_cycles,7
mtu_top,bench_lookups_per_cycle,1.999
mtu_top,cell_area_um2,12507.7
mtu_top,core_area_um2,86993.5
mtu_top,die_area_um2,136603
mtu_top,excepted_endpoints,342
mtu_top,exceptions,10
mtu_top,hold_slack_ns,0.010826
mtu_top,max_delays_ns,1.25
mtu_top,period_ns,1.25
mtu_top,power_mw,308.578
mtu_top,setup_slack_ns,0.011873
mtu_top,synth_cells,55244
mtu_top,timed_endpoints,63655
mtu_top,wire_length_um,1.6789e+06
