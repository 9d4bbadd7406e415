name,figure,value
mendoza_ace,bench_cycles,5526
mendoza_ace,bench_estimate_latency_pct,71.88
mendoza_ace,bench_throughput_msps,140.056
mendoza_ace,cell_area_um2,916417
mendoza_ace,core_area_um2,2.23068e+06
mendoza_ace,die_area_um2,2.30276e+06
mendoza_ace,excepted_endpoints,728
mendoza_ace,exceptions,15
mendoza_ace,hold_slack_ns,0.023366
mendoza_ace,max_delays_ns,7.14
mendoza_ace,period_ns,7.14
mendoza_ace,power_mw,67.4079
mendoza_ace,setup_slack_ns,0.077366
mendoza_ace,synth_cells,100468
mendoza_ace,timed_endpoints,37185
mendoza_ace,wire_length_um,2.44621e+06
mendoza_ace_eco1,bench_cycles,5526
mendoza_ace_eco1,bench_estimate_latency_pct,71.88
mendoza_ace_eco1,bench_throughput_msps,140.056
mendoza_ace_eco1,cell_area_um2,898979
mendoza_ace_eco1,core_area_um2,2.23068e+06
mendoza_ace_eco1,die_area_um2,2.30276e+06
mendoza_ace_eco1,excepted_endpoints,728
mendoza_ace_eco1,exceptions,15
mendoza_ace_eco1,hold_slack_ns,0.032146
mendoza_ace_eco1,max_delays_ns,7.14
mendoza_ace_eco1,period_ns,7.14
mendoza_ace_eco1,power_mw,67.0892
mendoza_ace_eco1,setup_slack_ns,0.08681
mendoza_ace_eco1,synth_cells,100397
mendoza_ace_eco1,timed_endpoints,36359
mendoza_ace_eco1,wire_length_um,2.4102e+06
