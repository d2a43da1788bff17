name,figure,value
concentrator,bench_event_cycles,66.01
concentrator,cell_area_um2,849682
concentrator,core_area_um2,6.39881e+06
concentrator,die_area_um2,6.50832e+06
concentrator,excepted_endpoints,22566
concentrator,exceptions,32
concentrator,hold_slack_ns,0.044002
concentrator,max_delays_ns,12.475
concentrator,period_ns,13.333
concentrator,power_mw,164.871
concentrator,setup_slack_ns,0.079609
concentrator,synth_cells,47388
concentrator,timed_endpoints,56691
concentrator,wire_length_um,3.78526e+06
