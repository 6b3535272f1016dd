name,figure,value
jacopever_fec,bench_sweep_cycles_max,82
jacopever_fec,cell_area_um2,22168
jacopever_fec,core_area_um2,50089
jacopever_fec,die_area_um2,51087.8
jacopever_fec,excepted_endpoints,6328
jacopever_fec,exceptions,18
jacopever_fec,hold_slack_ns,0.005653
jacopever_fec,max_delays_ns,12.833
jacopever_fec,period_ns,0.833
jacopever_fec,power_mw,62.4654
jacopever_fec,setup_slack_ns,0.031591
jacopever_fec,synth_cells,131320
jacopever_fec,timed_endpoints,78111
jacopever_fec,wire_length_um,1.33242e+06
