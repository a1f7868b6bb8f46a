name,figure,value
brayer_ilp,bench_cycles,92671
brayer_ilp,bench_intake_cycles,12544
brayer_ilp,bench_lanes,4
brayer_ilp,bench_mb_cycles,96
brayer_ilp,bench_production_end_ns,92470.5
brayer_ilp,bench_production_start_ns,384.5
brayer_ilp,bench_req_latency,3
brayer_ilp,bench_row_mb_cycles,126.59
brayer_ilp,cell_area_um2,9861.29
brayer_ilp,core_area_um2,71985.6
brayer_ilp,die_area_um2,74336.8
brayer_ilp,excepted_endpoints,32
brayer_ilp,exceptions,11
brayer_ilp,hold_slack_ns,0.003977
brayer_ilp,max_delays_ns,1
brayer_ilp,mb_rate_vs_lanes,1
brayer_ilp,period_ns,1
brayer_ilp,power_mw,54.7631
brayer_ilp,setup_slack_ns,0.006922
brayer_ilp,synth_cells,68252
brayer_ilp,timed_endpoints,89900
brayer_ilp,wire_length_um,416338
