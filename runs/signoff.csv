name,figure,value
hrc_cipher,bench_latency_cycles,4
hrc_cipher,bench_stream_bits_per_cycle,8.533
hrc_cipher,cell_area_um2,740028
hrc_cipher,core_area_um2,3.64748e+06
hrc_cipher,die_area_um2,3.76795e+06
hrc_cipher,excepted_endpoints,10600
hrc_cipher,exceptions,28
hrc_cipher,hold_slack_ns,0.037405
hrc_cipher,max_delays_ns,17.142
hrc_cipher,period_ns,7.142
hrc_cipher,power_mw,145.135
hrc_cipher,setup_slack_ns,0.114267
hrc_cipher,synth_cells,46611
hrc_cipher,timed_endpoints,48829
hrc_cipher,wire_length_um,3.85343e+06
hrc_cipher_eco,bench_latency_cycles,4
hrc_cipher_eco,bench_stream_bits_per_cycle,8.533
hrc_cipher_eco,cell_area_um2,731004
hrc_cipher_eco,core_area_um2,3.64748e+06
hrc_cipher_eco,die_area_um2,3.76795e+06
hrc_cipher_eco,excepted_endpoints,9950
hrc_cipher_eco,exceptions,28
hrc_cipher_eco,hold_slack_ns,0.037032
hrc_cipher_eco,max_delays_ns,17.142
hrc_cipher_eco,period_ns,7.142
hrc_cipher_eco,power_mw,144.903
hrc_cipher_eco,setup_slack_ns,0.199031
hrc_cipher_eco,synth_cells,46768
hrc_cipher_eco,timed_endpoints,47898
hrc_cipher_eco,wire_length_um,3.809e+06
