name,figure,value
naxos_umb,bench_downstream_sofs,20
naxos_umb,bench_periodic_worst_clocks,4165
naxos_umb,cell_area_um2,1.3693e+06
naxos_umb,core_area_um2,3.29205e+06
naxos_umb,die_area_um2,6.45241e+06
naxos_umb,excepted_endpoints,114142
naxos_umb,exceptions,16
naxos_umb,hold_slack_ns,0.055374
naxos_umb,max_delays_ns,59.417
naxos_umb,period_ns,8.695
naxos_umb,setup_slack_ns,0.351728
naxos_umb,synth_cells,49683
naxos_umb,timed_endpoints,94886
naxos_umb,wire_length_um,4.95826e+06
