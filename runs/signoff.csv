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
twinspot_dof_eco1,bench_full_end_ns,21280.6
twinspot_dof_eco1,bench_full_start_ns,13050.6
twinspot_dof_eco1,bench_idle_end_ns,5489.38
twinspot_dof_eco1,bench_idle_start_ns,489.375
twinspot_dof_eco1,bench_quarter_end_ns,20689.4
twinspot_dof_eco1,bench_quarter_start_ns,4349.38
twinspot_dof_eco1,bench_tile_cycles,512
twinspot_dof_eco1,cell_area_um2,7175.02
twinspot_dof_eco1,core_area_um2,23991.7
twinspot_dof_eco1,die_area_um2,25921.6
twinspot_dof_eco1,excepted_endpoints,12
twinspot_dof_eco1,exceptions,6
twinspot_dof_eco1,hold_slack_ns,0.001863
twinspot_dof_eco1,max_delays_ns,1.25
twinspot_dof_eco1,period_ns,1.25
twinspot_dof_eco1,power_mw,43.1998
twinspot_dof_eco1,setup_slack_ns,0.009221
twinspot_dof_eco1,synth_cells,46619
twinspot_dof_eco1,timed_endpoints,25704
twinspot_dof_eco1,wire_length_um,345571
twinspot_dof_eco2,bench_full_end_ns,21280.6
twinspot_dof_eco2,bench_full_start_ns,13050.6
twinspot_dof_eco2,bench_idle_end_ns,5489.38
twinspot_dof_eco2,bench_idle_start_ns,489.375
twinspot_dof_eco2,bench_quarter_end_ns,20689.4
twinspot_dof_eco2,bench_quarter_start_ns,4349.38
twinspot_dof_eco2,bench_tile_cycles,512
twinspot_dof_eco2,cell_area_um2,7175.72
twinspot_dof_eco2,core_area_um2,23991.7
twinspot_dof_eco2,die_area_um2,25921.6
twinspot_dof_eco2,excepted_endpoints,12
twinspot_dof_eco2,exceptions,6
twinspot_dof_eco2,hold_slack_ns,0.003494
twinspot_dof_eco2,max_delays_ns,1.25
twinspot_dof_eco2,period_ns,1.25
twinspot_dof_eco2,power_mw,43.1994
twinspot_dof_eco2,setup_slack_ns,0.009221
twinspot_dof_eco2,synth_cells,46702
twinspot_dof_eco2,timed_endpoints,25704
twinspot_dof_eco2,wire_length_um,345689
