name,figure,value
ess_slice,bench_amplitudes_per_cycle,2
ess_slice,bench_cycles,59753
ess_slice,bench_full_from_ns,38602.7
ess_slice,bench_full_to_ns,55723.5
ess_slice,bench_half_from_ns,39014.3
ess_slice,bench_half_to_ns,41665.1
ess_slice,bench_idle_from_ns,3763.29
ess_slice,bench_idle_to_ns,6589.29
ess_slice,cell_area_um2,7046.57
ess_slice,core_area_um2,28057.6
ess_slice,die_area_um2,29529.8
ess_slice,excepted_endpoints,0
ess_slice,exceptions,2
ess_slice,hold_slack_ns,0.005934
ess_slice,period_ns,0.94118
ess_slice,power_mw,50.9206
ess_slice,setup_slack_ns,0.008103
ess_slice,synth_cells,45835
ess_slice,timed_endpoints,33470
ess_slice,wire_length_um,545820
ess_slice-error-stop,bench_amplitudes_per_cycle,2
ess_slice-error-stop,bench_cycles,59753
ess_slice-error-stop,bench_full_from_ns,38602.7
ess_slice-error-stop,bench_full_to_ns,55723.5
ess_slice-error-stop,bench_half_from_ns,39014.3
ess_slice-error-stop,bench_half_to_ns,41665.1
ess_slice-error-stop,bench_idle_from_ns,3763.29
ess_slice-error-stop,bench_idle_to_ns,6589.29
ess_slice-error-stop,cell_area_um2,7112.65
ess_slice-error-stop,core_area_um2,28057.6
ess_slice-error-stop,die_area_um2,29529.8
ess_slice-error-stop,excepted_endpoints,0
ess_slice-error-stop,exceptions,2
ess_slice-error-stop,hold_slack_ns,0.005839
ess_slice-error-stop,period_ns,0.94118
ess_slice-error-stop,power_mw,50.9278
ess_slice-error-stop,setup_slack_ns,0.009372
ess_slice-error-stop,synth_cells,45886
ess_slice-error-stop,timed_endpoints,33474
ess_slice-error-stop,wire_length_um,547400
ess_slice-spares,bench_amplitudes_per_cycle,2
ess_slice-spares,bench_cycles,59753
ess_slice-spares,bench_full_from_ns,38602.7
ess_slice-spares,bench_full_to_ns,55723.5
ess_slice-spares,bench_half_from_ns,39014.3
ess_slice-spares,bench_half_to_ns,41665.1
ess_slice-spares,bench_idle_from_ns,3763.29
ess_slice-spares,bench_idle_to_ns,6589.29
ess_slice-spares,cell_area_um2,7112.65
ess_slice-spares,core_area_um2,28057.6
ess_slice-spares,die_area_um2,29529.8
ess_slice-spares,excepted_endpoints,0
ess_slice-spares,exceptions,2
ess_slice-spares,hold_slack_ns,0.005602
ess_slice-spares,period_ns,0.94118
ess_slice-spares,power_mw,50.927
ess_slice-spares,setup_slack_ns,0.009508
ess_slice-spares,synth_cells,46093
ess_slice-spares,timed_endpoints,33470
ess_slice-spares,wire_length_um,547187
ess_slice-status,bench_amplitudes_per_cycle,2
ess_slice-status,bench_cycles,59753
ess_slice-status,bench_full_from_ns,38602.7
ess_slice-status,bench_full_to_ns,55723.5
ess_slice-status,bench_half_from_ns,39014.3
ess_slice-status,bench_half_to_ns,41665.1
ess_slice-status,bench_idle_from_ns,3763.29
ess_slice-status,bench_idle_to_ns,6589.29
ess_slice-status,cell_area_um2,7047.33
ess_slice-status,core_area_um2,28057.6
ess_slice-status,die_area_um2,29529.8
ess_slice-status,excepted_endpoints,0
ess_slice-status,exceptions,2
ess_slice-status,hold_slack_ns,0.005937
ess_slice-status,period_ns,0.94118
ess_slice-status,power_mw,50.9213
ess_slice-status,setup_slack_ns,0.008103
ess_slice-status,synth_cells,46093
ess_slice-status,timed_endpoints,33470
ess_slice-status,wire_length_um,545954
ess_slice_b,bench_amplitudes_per_cycle,2
ess_slice_b,bench_cycles,59753
ess_slice_b,bench_full_from_ns,38602.7
ess_slice_b,bench_full_to_ns,55723.5
ess_slice_b,bench_half_from_ns,39014.3
ess_slice_b,bench_half_to_ns,41665.1
ess_slice_b,bench_idle_from_ns,3763.29
ess_slice_b,bench_idle_to_ns,6589.29
ess_slice_b,cell_area_um2,7099.57
ess_slice_b,core_area_um2,28057.6
ess_slice_b,die_area_um2,29529.8
ess_slice_b,excepted_endpoints,0
ess_slice_b,exceptions,2
ess_slice_b,hold_slack_ns,0.000723
ess_slice_b,period_ns,0.94118
ess_slice_b,power_mw,44.6572
ess_slice_b,setup_slack_ns,0.00745
ess_slice_b,synth_cells,46038
ess_slice_b,timed_endpoints,33124
ess_slice_b,wire_length_um,593645
ess_slice_fast,bench_amplitudes_per_cycle,2
ess_slice_fast,bench_cycles,59753
ess_slice_fast,bench_full_from_ns,36430.8
ess_slice_fast,bench_full_to_ns,52588.4
ess_slice_fast,bench_half_from_ns,36819.3
ess_slice_fast,bench_half_to_ns,39320.9
ess_slice_fast,bench_idle_from_ns,3551.55
ess_slice_fast,bench_idle_to_ns,6218.56
ess_slice_fast,cell_area_um2,7215.35
ess_slice_fast,core_area_um2,28057.6
ess_slice_fast,die_area_um2,29529.8
ess_slice_fast,excepted_endpoints,0
ess_slice_fast,exceptions,2
ess_slice_fast,hold_slack_ns,0.001115
ess_slice_fast,period_ns,0.88888
ess_slice_fast,power_mw,55.074
ess_slice_fast,setup_slack_ns,0.001163
ess_slice_fast,synth_cells,46542
ess_slice_fast,timed_endpoints,34012
ess_slice_fast,wire_length_um,574676
