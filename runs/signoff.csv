name,figure,value
naxos_umb,bench_downstream_sofs,20
naxos_umb,bench_merger_cycles,4
naxos_umb,bench_payload_wait_cycles,2
naxos_umb,bench_periodic_worst_clocks,4180
naxos_umb,bench_port_rate_pct,94.8
naxos_umb,bench_window_end_ns,512797
naxos_umb,bench_window_start_ns,383997
naxos_umb,cell_area_um2,1.32402e+06
naxos_umb,core_area_um2,3.29205e+06
naxos_umb,die_area_um2,6.45241e+06
naxos_umb,excepted_endpoints,114178
naxos_umb,exceptions,16
naxos_umb,hold_slack_ns,0.062686
naxos_umb,max_delays_ns,156.288
naxos_umb,period_ns,8.695
naxos_umb,power_mw,119.678
naxos_umb,setup_slack_ns,0.423523
naxos_umb,synth_cells,49683
naxos_umb,timed_endpoints,94886
naxos_umb,wire_length_um,4.91066e+06
naxos_umb-1.1,bench_downstream_sofs,20
naxos_umb-1.1,bench_merger_cycles,4
naxos_umb-1.1,bench_payload_wait_cycles,2
naxos_umb-1.1,bench_periodic_worst_clocks,4180
naxos_umb-1.1,bench_port_rate_pct,94.8
naxos_umb-1.1,bench_window_end_ns,512797
naxos_umb-1.1,bench_window_start_ns,383997
naxos_umb-1.1,cell_area_um2,1.33887e+06
naxos_umb-1.1,core_area_um2,3.29205e+06
naxos_umb-1.1,die_area_um2,6.45241e+06
naxos_umb-1.1,excepted_endpoints,114178
naxos_umb-1.1,exceptions,16
naxos_umb-1.1,hold_slack_ns,0.062299
naxos_umb-1.1,max_delays_ns,156.342
naxos_umb-1.1,period_ns,8.695
naxos_umb-1.1,power_mw,119.702
naxos_umb-1.1,setup_slack_ns,0.412166
naxos_umb-1.1,synth_cells,49654
naxos_umb-1.1,timed_endpoints,94886
naxos_umb-1.1,wire_length_um,4.94444e+06
naxos_umb-1.2,bench_downstream_sofs,21
naxos_umb-1.2,bench_merger_cycles,4
naxos_umb-1.2,bench_payload_wait_cycles,2
naxos_umb-1.2,bench_periodic_worst_clocks,4180
naxos_umb-1.2,bench_port_rate_pct,90.1
naxos_umb-1.2,bench_window_end_ns,727837
naxos_umb-1.2,bench_window_start_ns,580937
naxos_umb-1.2,cell_area_um2,1.54525e+06
naxos_umb-1.2,core_area_um2,3.29205e+06
naxos_umb-1.2,die_area_um2,6.45241e+06
naxos_umb-1.2,excepted_endpoints,129667
naxos_umb-1.2,exceptions,14
naxos_umb-1.2,hold_slack_ns,0.045218
naxos_umb-1.2,max_delays_ns,156.338
naxos_umb-1.2,period_ns,8.695
naxos_umb-1.2,power_mw,126.875
naxos_umb-1.2,setup_slack_ns,0.189393
naxos_umb-1.2,synth_cells,57337
naxos_umb-1.2,timed_endpoints,104387
naxos_umb-1.2,wire_length_um,6.07956e+06
