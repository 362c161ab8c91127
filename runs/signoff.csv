name,figure,value
nemours_bc,bench_cycles_per_timestep,961
nemours_bc,cell_area_um2,7886.77
nemours_bc,core_area_um2,80444.3
nemours_bc,die_area_um2,81683
nemours_bc,excepted_endpoints,22990
nemours_bc,exceptions,19
nemours_bc,hold_slack_ns,0.012228
nemours_bc,max_delays_ns,10.9375
nemours_bc,period_ns,0.9375
nemours_bc,power_mw,52.7477
nemours_bc,setup_slack_ns,0.02179
nemours_bc,synth_cells,41489
nemours_bc,timed_endpoints,57154
nemours_bc,wire_length_um,686219
