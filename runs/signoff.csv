name,figure,value
nemours_bc,bench_cycles_per_timestep,961
nemours_bc,cell_area_um2,7922.23
nemours_bc,core_area_um2,80444.3
nemours_bc,die_area_um2,81683
nemours_bc,excepted_endpoints,23002
nemours_bc,exceptions,19
nemours_bc,hold_slack_ns,0.012977
nemours_bc,max_delays_ns,10.9375
nemours_bc,period_ns,0.9375
nemours_bc,power_mw,52.8189
nemours_bc,setup_slack_ns,0.035987
nemours_bc,synth_cells,41667
nemours_bc,timed_endpoints,57169
nemours_bc,wire_length_um,683613
