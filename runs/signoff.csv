name,figure,value
piddock_tdm,bench_rx_bits_per_cycle,48
piddock_tdm,bench_steady_end_ns,157262
piddock_tdm,bench_steady_start_ns,147512
piddock_tdm,bench_tx_bits_per_cycle,48
piddock_tdm,cell_area_um2,2.88766e+06
piddock_tdm,core_area_um2,7.22081e+06
piddock_tdm,die_area_um2,7.33829e+06
piddock_tdm,excepted_endpoints,522
piddock_tdm,exceptions,12
piddock_tdm,hold_slack_ns,0.100386
piddock_tdm,max_delays_ns,6.25
piddock_tdm,period_ns,6.25
piddock_tdm,power_mw,101.14
piddock_tdm,setup_slack_ns,0.111175
piddock_tdm,synth_cells,120134
piddock_tdm,timed_endpoints,175741
piddock_tdm,wire_length_um,1.38234e+07
piddock_tdm_eco1,bench_rx_bits_per_cycle,48
piddock_tdm_eco1,bench_steady_end_ns,157262
piddock_tdm_eco1,bench_steady_start_ns,147512
piddock_tdm_eco1,bench_tx_bits_per_cycle,48
piddock_tdm_eco1,cell_area_um2,2.88812e+06
piddock_tdm_eco1,core_area_um2,7.22081e+06
piddock_tdm_eco1,die_area_um2,7.33829e+06
piddock_tdm_eco1,excepted_endpoints,522
piddock_tdm_eco1,exceptions,12
piddock_tdm_eco1,hold_slack_ns,0.100386
piddock_tdm_eco1,max_delays_ns,6.25
piddock_tdm_eco1,period_ns,6.25
piddock_tdm_eco1,power_mw,101.18
piddock_tdm_eco1,setup_slack_ns,0.1111
piddock_tdm_eco1,synth_cells,119880
piddock_tdm_eco1,timed_endpoints,175756
piddock_tdm_eco1,wire_length_um,1.38233e+07
piddock_tdm_eco2,bench_rx_bits_per_cycle,48
piddock_tdm_eco2,bench_steady_end_ns,157262
piddock_tdm_eco2,bench_steady_start_ns,147512
piddock_tdm_eco2,bench_tx_bits_per_cycle,48
piddock_tdm_eco2,cell_area_um2,2.89688e+06
piddock_tdm_eco2,core_area_um2,7.22081e+06
piddock_tdm_eco2,die_area_um2,7.33829e+06
piddock_tdm_eco2,excepted_endpoints,522
piddock_tdm_eco2,exceptions,12
piddock_tdm_eco2,hold_slack_ns,0.101667
piddock_tdm_eco2,max_delays_ns,6.25
piddock_tdm_eco2,period_ns,6.25
piddock_tdm_eco2,power_mw,101.291
piddock_tdm_eco2,setup_slack_ns,0.10971
piddock_tdm_eco2,synth_cells,121145
piddock_tdm_eco2,timed_endpoints,175756
piddock_tdm_eco2,wire_length_um,1.38897e+07
