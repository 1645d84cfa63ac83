name,figure,value
lane,bench_header_latency_ns,17.822
lane,bench_payload_bits_per_crossing,512
lane,cell_area_um2,2286.51
lane,core_area_um2,3771.9
lane,die_area_um2,3963.54
lane,excepted_endpoints,482
lane,exceptions,18
lane,hold_slack_ns,0.006155
lane,max_delays_ns,2.1386
lane,period_ns,0.8911
lane,power_mw,1.97035
lane,setup_slack_ns,0.080388
lane,synth_cells,9891
lane,timed_endpoints,17266
lane,wire_length_um,65654.5
