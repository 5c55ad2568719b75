name,figure,value
lectoure_dfts,bench_latency_cycles,1532
lectoure_dfts,bench_symbol_cycles,1828
lectoure_dfts,cell_area_um2,997335
lectoure_dfts,core_area_um2,7.79775e+06
lectoure_dfts,die_area_um2,8.26611e+06
lectoure_dfts,excepted_endpoints,10
lectoure_dfts,exceptions,8
lectoure_dfts,hold_slack_ns,0.121719
lectoure_dfts,max_delays_ns,37.5
lectoure_dfts,period_ns,12.5
lectoure_dfts,power_mw,108.811
lectoure_dfts,setup_slack_ns,0.25779
lectoure_dfts,synth_cells,72731
lectoure_dfts,timed_endpoints,41211
lectoure_dfts,wire_length_um,5.70184e+06
lectoure_dfts_b,bench_latency_cycles,1532
lectoure_dfts_b,bench_symbol_cycles,1828
lectoure_dfts_b,cell_area_um2,997666
lectoure_dfts_b,core_area_um2,7.79775e+06
lectoure_dfts_b,die_area_um2,8.26611e+06
lectoure_dfts_b,eco_cells_changed,305
lectoure_dfts_b,excepted_endpoints,10
lectoure_dfts_b,exceptions,8
lectoure_dfts_b,hold_slack_ns,0.121717
lectoure_dfts_b,max_delays_ns,36
lectoure_dfts_b,period_ns,12
lectoure_dfts_b,power_mw,110.811
lectoure_dfts_b,setup_slack_ns,0.076472
lectoure_dfts_b,synth_cells,72731
lectoure_dfts_b,timed_endpoints,41211
lectoure_dfts_b,wire_length_um,5.70217e+06
