name,figure,value
concentrator,bench_event_cycles,66.01
concentrator,cell_area_um2,881850
concentrator,core_area_um2,6.39881e+06
concentrator,die_area_um2,6.50832e+06
concentrator,excepted_endpoints,25570
concentrator,exceptions,32
concentrator,hold_slack_ns,0.051571
concentrator,max_delays_ns,12.475
concentrator,period_ns,13.333
concentrator,power_mw,154.81
concentrator,setup_slack_ns,0.135595
concentrator,synth_cells,52394
concentrator,timed_endpoints,59612
concentrator,wire_length_um,4.24381e+06
