name,figure,value
gldpc_engine,bench_frame_cycles,4512
gldpc_engine,bench_half_iteration_cycles,564
gldpc_engine,bench_siso_latency_cycles,53
gldpc_engine,bench_steady_from_ns,4482.84
gldpc_engine,bench_steady_to_ns,20527.5
gldpc_engine,cell_area_um2,8618.78
gldpc_engine,coded_gbps,2.0423
gldpc_engine,core_area_um2,25215.9
gldpc_engine,die_area_um2,25562.2
gldpc_engine,excepted_endpoints,552
gldpc_engine,exceptions,5
gldpc_engine,hold_slack_ns,0.004023
gldpc_engine,max_delays_ns,5.889
gldpc_engine,period_ns,0.889
gldpc_engine,power_mw,71.6355
gldpc_engine,setup_slack_ns,0.008785
gldpc_engine,synth_cells,57552
gldpc_engine,timed_endpoints,37071
gldpc_engine,wire_length_um,406897
gldpc_engine_eco1,bench_frame_cycles,4512
gldpc_engine_eco1,bench_half_iteration_cycles,564
gldpc_engine_eco1,bench_siso_latency_cycles,53
gldpc_engine_eco1,bench_steady_from_ns,4482.84
gldpc_engine_eco1,bench_steady_to_ns,20527.5
gldpc_engine_eco1,cell_area_um2,8625.25
gldpc_engine_eco1,coded_gbps,2.0423
gldpc_engine_eco1,core_area_um2,25215.9
gldpc_engine_eco1,die_area_um2,25562.2
gldpc_engine_eco1,excepted_endpoints,684
gldpc_engine_eco1,exceptions,5
gldpc_engine_eco1,hold_slack_ns,0.004022
gldpc_engine_eco1,max_delays_ns,5.889
gldpc_engine_eco1,period_ns,0.889
gldpc_engine_eco1,power_mw,71.6407
gldpc_engine_eco1,setup_slack_ns,0.008785
gldpc_engine_eco1,synth_cells,57706
gldpc_engine_eco1,timed_endpoints,37071
gldpc_engine_eco1,wire_length_um,407180
gldpc_engine_eco2,bench_frame_cycles,4512
gldpc_engine_eco2,bench_half_iteration_cycles,564
gldpc_engine_eco2,bench_siso_latency_cycles,53
gldpc_engine_eco2,bench_steady_from_ns,4482.84
gldpc_engine_eco2,bench_steady_to_ns,20527.5
gldpc_engine_eco2,cell_area_um2,8625.25
gldpc_engine_eco2,coded_gbps,2.0423
gldpc_engine_eco2,core_area_um2,25215.9
gldpc_engine_eco2,die_area_um2,25562.2
gldpc_engine_eco2,excepted_endpoints,684
gldpc_engine_eco2,exceptions,5
gldpc_engine_eco2,hold_slack_ns,0.004023
gldpc_engine_eco2,max_delays_ns,5.889
gldpc_engine_eco2,period_ns,0.889
gldpc_engine_eco2,power_mw,71.6411
gldpc_engine_eco2,setup_slack_ns,0.008785
gldpc_engine_eco2,synth_cells,57555
gldpc_engine_eco2,timed_endpoints,37071
gldpc_engine_eco2,wire_length_um,407330
