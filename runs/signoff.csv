name,figure,value
mendoza_ace,bench_cycles,5523
mendoza_ace,bench_estimate_latency_pct,71.88
mendoza_ace,bench_throughput_msps,140.056
mendoza_ace,cell_area_um2,837070
mendoza_ace,core_area_um2,2.23068e+06
mendoza_ace,die_area_um2,2.30276e+06
mendoza_ace,excepted_endpoints,726
mendoza_ace,exceptions,14
mendoza_ace,hold_slack_ns,0.023758
mendoza_ace,max_delays_ns,7.14
mendoza_ace,period_ns,7.14
mendoza_ace,power_mw,62.5569
mendoza_ace,setup_slack_ns,0.120697
mendoza_ace,synth_cells,91183
mendoza_ace,timed_endpoints,34423
mendoza_ace,wire_length_um,2.20796e+06
