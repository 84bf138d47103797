name,figure,value
ingleton_rar,bench_block_cycles,16414
ingleton_rar,bench_hypotheses_per_block,256
ingleton_rar,bench_peak_end_ns,5.14595e+06
ingleton_rar,bench_peak_start_ns,4.63395e+06
ingleton_rar,cell_area_um2,793466
ingleton_rar,core_area_um2,2.62418e+06
ingleton_rar,die_area_um2,5.294e+06
ingleton_rar,excepted_endpoints,13080
ingleton_rar,exceptions,24
ingleton_rar,hold_slack_ns,0.037411
ingleton_rar,max_delays_ns,48.333
ingleton_rar,period_ns,8.333
ingleton_rar,power_mw,53.8928
ingleton_rar,setup_slack_ns,0.247938
ingleton_rar,synth_cells,46766
ingleton_rar,timed_endpoints,57387
ingleton_rar,wire_length_um,3.14806e+06
