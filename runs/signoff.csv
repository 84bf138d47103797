name,figure,value
ingleton_rar,bench_block_cycles,16398
ingleton_rar,bench_hypotheses_per_block,256
ingleton_rar,bench_peak_end_ns,5.14595e+06
ingleton_rar,bench_peak_start_ns,4.63395e+06
ingleton_rar,cell_area_um2,733321
ingleton_rar,core_area_um2,2.53407e+06
ingleton_rar,die_area_um2,5.1752e+06
ingleton_rar,excepted_endpoints,12258
ingleton_rar,exceptions,24
ingleton_rar,hold_slack_ns,0.038937
ingleton_rar,max_delays_ns,48.333
ingleton_rar,period_ns,8.333
ingleton_rar,power_mw,49.9537
ingleton_rar,setup_slack_ns,0.097311
ingleton_rar,synth_cells,44161
ingleton_rar,timed_endpoints,53225
ingleton_rar,wire_length_um,3.07021e+06
