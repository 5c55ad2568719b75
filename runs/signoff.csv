name,figure,value
lectoure_dfts,bench_latency_cycles,1532
lectoure_dfts,bench_symbol_cycles,1828
lectoure_dfts,cell_area_um2,997327
lectoure_dfts,core_area_um2,7.79775e+06
lectoure_dfts,die_area_um2,8.26611e+06
lectoure_dfts,excepted_endpoints,10
lectoure_dfts,exceptions,8
lectoure_dfts,hold_slack_ns,0.12335
lectoure_dfts,max_delays_ns,37.5
lectoure_dfts,period_ns,12.5
lectoure_dfts,power_mw,108.807
lectoure_dfts,setup_slack_ns,0.250919
lectoure_dfts,synth_cells,72731
lectoure_dfts,timed_endpoints,41211
lectoure_dfts,wire_length_um,5.70079e+06
lectoure_dfts_b,bench_latency_cycles,1532
lectoure_dfts_b,bench_symbol_cycles,1828
lectoure_dfts_b,cell_area_um2,997797
lectoure_dfts_b,core_area_um2,7.79775e+06
lectoure_dfts_b,die_area_um2,8.26611e+06
lectoure_dfts_b,eco_cells_changed,338
lectoure_dfts_b,excepted_endpoints,10
lectoure_dfts_b,exceptions,8
lectoure_dfts_b,hold_slack_ns,0.123344
lectoure_dfts_b,max_delays_ns,36
lectoure_dfts_b,period_ns,12
lectoure_dfts_b,power_mw,110.808
lectoure_dfts_b,setup_slack_ns,0.069932
lectoure_dfts_b,synth_cells,72731
lectoure_dfts_b,timed_endpoints,41211
lectoure_dfts_b,wire_length_um,5.70129e+06
