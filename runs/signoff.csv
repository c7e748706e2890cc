name,figure,value
twinspot_dof,bench_full_end_ns,21230.6
twinspot_dof,bench_full_start_ns,13000.6
twinspot_dof,bench_idle_end_ns,5439.38
twinspot_dof,bench_idle_start_ns,439.375
twinspot_dof,bench_quarter_end_ns,20639.4
twinspot_dof,bench_quarter_start_ns,4299.38
twinspot_dof,bench_tile_cycles,512
twinspot_dof,cell_area_um2,7173.74
twinspot_dof,core_area_um2,23991.7
twinspot_dof,die_area_um2,25921.6
twinspot_dof,excepted_endpoints,12
twinspot_dof,exceptions,6
twinspot_dof,hold_slack_ns,0.003982
twinspot_dof,max_delays_ns,1.25
twinspot_dof,period_ns,1.25
twinspot_dof,power_mw,43.1991
twinspot_dof,setup_slack_ns,0.009221
twinspot_dof,synth_cells,46661
twinspot_dof,timed_endpoints,25700
twinspot_dof,wire_length_um,344705
