name,figure,value
injector,bench_header_latency_ns,17.822
injector,bench_payload_bits_per_crossing,512
injector,cell_area_um2,6134.16
injector,core_area_um2,126286
injector,die_area_um2,129388
injector,excepted_endpoints,1552
injector,exceptions,24
injector,header_latency_spread_ns,0.026
injector,hold_slack_ns,0.00261
injector,max_delays_ns,14.6336
injector,period_ns,0.8911
injector,power_mw,158.256
injector,setup_slack_ns,0.059531
injector,synth_cells,17439
injector,timed_endpoints,33005
injector,wire_length_um,1.1082e+06
lane,bench_header_latency_ns,17.822
lane,bench_payload_bits_per_crossing,512
lane,cell_area_um2,2266.36
lane,core_area_um2,3771.9
lane,die_area_um2,3963.54
lane,excepted_endpoints,482
lane,exceptions,18
lane,hold_slack_ns,0.002971
lane,max_delays_ns,2.1386
lane,period_ns,0.8911
lane,power_mw,2.02912
lane,setup_slack_ns,0.097908
lane,synth_cells,9891
lane,timed_endpoints,17266
lane,wire_length_um,65366.9
