name,figure,value
dinant_dmp,bench_gblocks_per_s,2.7556
dinant_dmp,bench_steady_end_ns,3511.7
dinant_dmp,bench_steady_start_ns,959
dinant_dmp,cell_area_um2,14979.2
dinant_dmp,core_area_um2,38653.6
dinant_dmp,die_area_um2,40420.2
dinant_dmp,excepted_endpoints,550
dinant_dmp,exceptions,9
dinant_dmp,hold_slack_ns,0.006177
dinant_dmp,max_delays_ns,5.878
dinant_dmp,period_ns,0.678
dinant_dmp,power_mw,162.225
dinant_dmp,setup_slack_ns,0.020172
dinant_dmp,synth_cells,82797
dinant_dmp,timed_endpoints,105785
dinant_dmp,wire_length_um,681401
dinant_dmp_x4,bench_gblocks_per_s,2.7556
dinant_dmp_x4,bench_steady_end_ns,3511.7
dinant_dmp_x4,bench_steady_start_ns,959
dinant_dmp_x4,cell_area_um2,19942.2
dinant_dmp_x4,core_area_um2,50519
dinant_dmp_x4,die_area_um2,52535.7
dinant_dmp_x4,excepted_endpoints,550
dinant_dmp_x4,exceptions,9
dinant_dmp_x4,hold_slack_ns,0.010538
dinant_dmp_x4,max_delays_ns,5.878
dinant_dmp_x4,period_ns,0.678
dinant_dmp_x4,power_mw,203.15
dinant_dmp_x4,setup_slack_ns,0.027228
dinant_dmp_x4,synth_cells,108754
dinant_dmp_x4,timed_endpoints,140763
dinant_dmp_x4,wire_length_um,929428
dinant_dmp_x4_eco1,bench_gblocks_per_s,2.7556
dinant_dmp_x4_eco1,bench_steady_end_ns,3511.7
dinant_dmp_x4_eco1,bench_steady_start_ns,959
dinant_dmp_x4_eco1,cell_area_um2,20001.7
dinant_dmp_x4_eco1,core_area_um2,50519
dinant_dmp_x4_eco1,die_area_um2,52535.7
dinant_dmp_x4_eco1,excepted_endpoints,372
dinant_dmp_x4_eco1,exceptions,10
dinant_dmp_x4_eco1,hold_slack_ns,0.00991
dinant_dmp_x4_eco1,max_delays_ns,5.878
dinant_dmp_x4_eco1,period_ns,0.678
dinant_dmp_x4_eco1,power_mw,212.749
dinant_dmp_x4_eco1,setup_slack_ns,0.025189
dinant_dmp_x4_eco1,synth_cells,108826
dinant_dmp_x4_eco1,timed_endpoints,114590
dinant_dmp_x4_eco1,wire_length_um,969709
dinant_dmp_x4_spares,bench_gblocks_per_s,2.7556
dinant_dmp_x4_spares,bench_steady_end_ns,3511.7
dinant_dmp_x4_spares,bench_steady_start_ns,959
dinant_dmp_x4_spares,cell_area_um2,20074.6
dinant_dmp_x4_spares,core_area_um2,50519
dinant_dmp_x4_spares,die_area_um2,52535.7
dinant_dmp_x4_spares,excepted_endpoints,372
dinant_dmp_x4_spares,exceptions,10
dinant_dmp_x4_spares,hold_slack_ns,0.00991
dinant_dmp_x4_spares,max_delays_ns,5.878
dinant_dmp_x4_spares,period_ns,0.678
dinant_dmp_x4_spares,power_mw,212.756
dinant_dmp_x4_spares,setup_slack_ns,0.025188
dinant_dmp_x4_spares,synth_cells,108826
dinant_dmp_x4_spares,timed_endpoints,114590
dinant_dmp_x4_spares,wire_length_um,970175
