name,figure,value
lectoure_dfts,bench_latency_cycles,1532
lectoure_dfts,bench_symbol_cycles,1828
lectoure_dfts,cell_area_um2,1.01635e+06
lectoure_dfts,core_area_um2,7.79775e+06
lectoure_dfts,die_area_um2,8.26611e+06
lectoure_dfts,excepted_endpoints,8
lectoure_dfts,exceptions,8
lectoure_dfts,hold_slack_ns,0.120072
lectoure_dfts,max_delays_ns,37.5
lectoure_dfts,period_ns,12.5
lectoure_dfts,power_mw,98.9623
lectoure_dfts,setup_slack_ns,0.145565
lectoure_dfts,synth_cells,71591
lectoure_dfts,timed_endpoints,41290
lectoure_dfts,wire_length_um,5.72667e+06
lectoure_dfts_a1,bench_latency_cycles,1532
lectoure_dfts_a1,bench_symbol_cycles,1828
lectoure_dfts_a1,cell_area_um2,1.01635e+06
lectoure_dfts_a1,core_area_um2,7.79775e+06
lectoure_dfts_a1,die_area_um2,8.26611e+06
lectoure_dfts_a1,eco_cells_changed,0
lectoure_dfts_a1,excepted_endpoints,8
lectoure_dfts_a1,exceptions,8
lectoure_dfts_a1,hold_slack_ns,0.120075
lectoure_dfts_a1,max_delays_ns,37.5
lectoure_dfts_a1,period_ns,12.5
lectoure_dfts_a1,power_mw,98.9659
lectoure_dfts_a1,setup_slack_ns,0.145565
lectoure_dfts_a1,synth_cells,72693
lectoure_dfts_a1,timed_endpoints,41294
lectoure_dfts_a1,wire_length_um,5.73467e+06
lectoure_dfts_b,bench_latency_cycles,1532
lectoure_dfts_b,bench_symbol_cycles,1828
lectoure_dfts_b,cell_area_um2,1.01774e+06
lectoure_dfts_b,core_area_um2,7.79775e+06
lectoure_dfts_b,die_area_um2,8.26611e+06
lectoure_dfts_b,eco_cells_changed,759
lectoure_dfts_b,excepted_endpoints,8
lectoure_dfts_b,exceptions,8
lectoure_dfts_b,hold_slack_ns,0.120293
lectoure_dfts_b,max_delays_ns,36
lectoure_dfts_b,period_ns,12
lectoure_dfts_b,power_mw,100.582
lectoure_dfts_b,setup_slack_ns,0.065851
lectoure_dfts_b,synth_cells,71591
lectoure_dfts_b,timed_endpoints,41290
lectoure_dfts_b,wire_length_um,5.72745e+06
lectoure_dfts_b1,bench_latency_cycles,1532
lectoure_dfts_b1,bench_symbol_cycles,1828
lectoure_dfts_b1,cell_area_um2,1.01774e+06
lectoure_dfts_b1,core_area_um2,7.79775e+06
lectoure_dfts_b1,die_area_um2,8.26611e+06
lectoure_dfts_b1,eco_cells_changed,0
lectoure_dfts_b1,excepted_endpoints,8
lectoure_dfts_b1,exceptions,8
lectoure_dfts_b1,hold_slack_ns,0.120298
lectoure_dfts_b1,max_delays_ns,36
lectoure_dfts_b1,period_ns,12
lectoure_dfts_b1,power_mw,100.586
lectoure_dfts_b1,setup_slack_ns,0.065851
lectoure_dfts_b1,synth_cells,72693
lectoure_dfts_b1,timed_endpoints,41294
lectoure_dfts_b1,wire_length_um,5.73545e+06
