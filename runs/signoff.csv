name,figure,value
injector,bench_header_latency_ns,17.822
injector,bench_payload_bits_per_crossing,512
injector,cell_area_um2,5430.15
injector,core_area_um2,126286
injector,die_area_um2,129388
injector,excepted_endpoints,1588
injector,exceptions,24
injector,header_latency_spread_ns,0
injector,hold_slack_ns,0.009706
injector,max_delays_ns,14.6336
injector,period_ns,0.8911
injector,power_mw,158.157
injector,setup_slack_ns,0.102634
injector,synth_cells,17479
injector,timed_endpoints,33081
injector,wire_length_um,1.16744e+06
injector_rev2,bench_header_latency_ns,17.822
injector_rev2,bench_payload_bits_per_crossing,512
injector_rev2,cell_area_um2,6036.54
injector_rev2,core_area_um2,126286
injector_rev2,die_area_um2,129388
injector_rev2,excepted_endpoints,1584
injector_rev2,exceptions,24
injector_rev2,header_latency_spread_ns,0.026
injector_rev2,hold_slack_ns,0.010793
injector_rev2,max_delays_ns,14.6336
injector_rev2,period_ns,0.8911
injector_rev2,power_mw,158.723
injector_rev2,setup_slack_ns,0.016958
injector_rev2,synth_cells,17460
injector_rev2,timed_endpoints,33057
injector_rev2,wire_length_um,1.14993e+06
lane,bench_header_latency_ns,17.822
lane,bench_payload_bits_per_crossing,512
lane,cell_area_um2,2344.11
lane,core_area_um2,3771.9
lane,die_area_um2,3963.54
lane,excepted_endpoints,482
lane,exceptions,18
lane,hold_slack_ns,0.007599
lane,max_delays_ns,2.1386
lane,period_ns,0.8911
lane,power_mw,2.06024
lane,setup_slack_ns,0.069176
lane,synth_cells,9904
lane,timed_endpoints,17286
lane,wire_length_um,68097.3
