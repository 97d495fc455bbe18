name,figure,value
mljet_dpd,bench_ch_interval_cycles,15
mljet_dpd,bench_ec_latency_cycles,1
mljet_dpd,bench_pd_interval_cycles,3
mljet_dpd,bench_pd_latency_cycles,11
mljet_dpd,cell_area_um2,767983
mljet_dpd,core_area_um2,2.85333e+06
mljet_dpd,die_area_um2,2.92737e+06
mljet_dpd,excepted_endpoints,4942
mljet_dpd,exceptions,20
mljet_dpd,hold_slack_ns,0.030471
mljet_dpd,max_delays_ns,47.29
mljet_dpd,period_ns,7.29
mljet_dpd,power_mw,48.7491
mljet_dpd,setup_slack_ns,0.151082
mljet_dpd,synth_cells,42914
mljet_dpd,timed_endpoints,26392
mljet_dpd,wire_length_um,2.35484e+06
mljet_dpd-canceller_eco,bench_ch_interval_cycles,15
mljet_dpd-canceller_eco,bench_ec_latency_cycles,1
mljet_dpd-canceller_eco,bench_pd_interval_cycles,3
mljet_dpd-canceller_eco,bench_pd_latency_cycles,11
mljet_dpd-canceller_eco,cell_area_um2,768286
mljet_dpd-canceller_eco,core_area_um2,2.85333e+06
mljet_dpd-canceller_eco,die_area_um2,2.92737e+06
mljet_dpd-canceller_eco,excepted_endpoints,9730
mljet_dpd-canceller_eco,exceptions,26
mljet_dpd-canceller_eco,hold_slack_ns,0.030471
mljet_dpd-canceller_eco,max_delays_ns,47.29
mljet_dpd-canceller_eco,period_ns,7.29
mljet_dpd-canceller_eco,power_mw,48.7437
mljet_dpd-canceller_eco,setup_slack_ns,0.164902
mljet_dpd-canceller_eco,synth_cells,42988
mljet_dpd-canceller_eco,timed_endpoints,39605
mljet_dpd-canceller_eco,wire_length_um,2.35812e+06
mljet_dpd-dft_eco,bench_ch_interval_cycles,15
mljet_dpd-dft_eco,bench_ec_latency_cycles,1
mljet_dpd-dft_eco,bench_pd_interval_cycles,3
mljet_dpd-dft_eco,bench_pd_latency_cycles,11
mljet_dpd-dft_eco,cell_area_um2,768139
mljet_dpd-dft_eco,core_area_um2,2.85333e+06
mljet_dpd-dft_eco,die_area_um2,2.92737e+06
mljet_dpd-dft_eco,excepted_endpoints,9730
mljet_dpd-dft_eco,exceptions,26
mljet_dpd-dft_eco,hold_slack_ns,0.030471
mljet_dpd-dft_eco,max_delays_ns,47.29
mljet_dpd-dft_eco,period_ns,7.29
mljet_dpd-dft_eco,power_mw,48.7595
mljet_dpd-dft_eco,setup_slack_ns,0.164902
mljet_dpd-dft_eco,synth_cells,42977
mljet_dpd-dft_eco,timed_endpoints,39605
mljet_dpd-dft_eco,wire_length_um,2.35559e+06
mljet_dpd-regport_eco,bench_ch_interval_cycles,15
mljet_dpd-regport_eco,bench_ec_latency_cycles,1
mljet_dpd-regport_eco,bench_pd_interval_cycles,3
mljet_dpd-regport_eco,bench_pd_latency_cycles,11
mljet_dpd-regport_eco,cell_area_um2,768132
mljet_dpd-regport_eco,core_area_um2,2.85333e+06
mljet_dpd-regport_eco,die_area_um2,2.92737e+06
mljet_dpd-regport_eco,excepted_endpoints,4954
mljet_dpd-regport_eco,exceptions,20
mljet_dpd-regport_eco,hold_slack_ns,0.030471
mljet_dpd-regport_eco,max_delays_ns,47.29
mljet_dpd-regport_eco,period_ns,7.29
mljet_dpd-regport_eco,power_mw,48.7595
mljet_dpd-regport_eco,setup_slack_ns,0.164903
mljet_dpd-regport_eco,synth_cells,42977
mljet_dpd-regport_eco,timed_endpoints,26404
mljet_dpd-regport_eco,wire_length_um,2.35537e+06
mljet_dpd-trunk_eco,bench_ch_interval_cycles,15
mljet_dpd-trunk_eco,bench_ec_latency_cycles,1
mljet_dpd-trunk_eco,bench_pd_interval_cycles,3
mljet_dpd-trunk_eco,bench_pd_latency_cycles,11
mljet_dpd-trunk_eco,cell_area_um2,767983
mljet_dpd-trunk_eco,core_area_um2,2.85333e+06
mljet_dpd-trunk_eco,die_area_um2,2.92737e+06
mljet_dpd-trunk_eco,excepted_endpoints,4942
mljet_dpd-trunk_eco,exceptions,20
mljet_dpd-trunk_eco,hold_slack_ns,0.030471
mljet_dpd-trunk_eco,max_delays_ns,47.29
mljet_dpd-trunk_eco,period_ns,7.29
mljet_dpd-trunk_eco,power_mw,48.7451
mljet_dpd-trunk_eco,setup_slack_ns,0.164902
mljet_dpd-trunk_eco,synth_cells,42914
mljet_dpd-trunk_eco,timed_endpoints,26392
mljet_dpd-trunk_eco,wire_length_um,2.35487e+06
