name,figure,value
jacopever_fec,bench_sweep_cycles_max,82
jacopever_fec,cell_area_um2,21853.3
jacopever_fec,core_area_um2,50089
jacopever_fec,die_area_um2,51087.8
jacopever_fec,excepted_endpoints,6222
jacopever_fec,exceptions,18
jacopever_fec,hold_slack_ns,0.009008
jacopever_fec,max_delays_ns,12.833
jacopever_fec,period_ns,0.833
jacopever_fec,power_mw,62.4905
jacopever_fec,setup_slack_ns,0.023522
jacopever_fec,synth_cells,127976
jacopever_fec,timed_endpoints,77456
jacopever_fec,wire_length_um,1.35335e+06
