name,figure,value
concentrator,bench_event_cycles,66.01
concentrator,cell_area_um2,731957
concentrator,core_area_um2,5.89253e+06
concentrator,die_area_um2,6e+06
concentrator,excepted_endpoints,24038
concentrator,exceptions,34
concentrator,hold_slack_ns,-1.88084
concentrator,max_delays_ns,12.475
concentrator,period_ns,13.333
concentrator,setup_slack_ns,-3.55025
concentrator,synth_cells,47671
concentrator,timed_endpoints,56289
concentrator,wire_length_um,3.63244e+06
