name,figure,value
eri_cluster,bench_fma_units,1
eri_cluster,bench_integral_roots_per_kcycle,2000
eri_cluster,cell_area_um2,12993.6
eri_cluster,core_area_um2,137850
eri_cluster,die_area_um2,137850
eri_cluster,excepted_endpoints,948
eri_cluster,exceptions,17
eri_cluster,hold_slack_ns,-0.020861
eri_cluster,integral_roots_per_unit_kcycle,2000
eri_cluster,max_delays_ns,1
eri_cluster,period_ns,10
eri_cluster,power_mw,345.323
eri_cluster,setup_slack_ns,-0.037861
eri_cluster,synth_cells,71005
eri_cluster,timed_endpoints,112523
eri_cluster,wire_length_um,815483
eri_slice,bench_fma_units,1
eri_slice,bench_integral_roots_per_kcycle,2000
eri_slice,cell_area_um2,7084.63
eri_slice,core_area_um2,22346.4
eri_slice,die_area_um2,23661.3
eri_slice,excepted_endpoints,0
eri_slice,exceptions,4
eri_slice,hold_slack_ns,0.010485
eri_slice,period_ns,1.25
eri_slice,power_mw,65.3075
eri_slice,setup_slack_ns,0.015359
eri_slice,synth_cells,44164
eri_slice,timed_endpoints,49593
eri_slice,wire_length_um,315733
