name,figure,value
hrc_cipher,bench_latency_cycles,4
hrc_cipher,bench_stream_bits_per_cycle,8.533
hrc_cipher,cell_area_um2,729108
hrc_cipher,core_area_um2,3.64748e+06
hrc_cipher,die_area_um2,3.76795e+06
hrc_cipher,excepted_endpoints,9950
hrc_cipher,exceptions,28
hrc_cipher,hold_slack_ns,0.037044
hrc_cipher,max_delays_ns,17.142
hrc_cipher,period_ns,7.142
hrc_cipher,power_mw,144.862
hrc_cipher,setup_slack_ns,0.046164
hrc_cipher,synth_cells,46819
hrc_cipher,timed_endpoints,47898
hrc_cipher,wire_length_um,3.77344e+06
