name,figure,value
odp_slice,bench_latency_excess_cycles,30
odp_slice,bench_line_cycles,960
odp_slice,cell_area_um2,1.13414e+06
odp_slice,core_area_um2,3.36431e+06
odp_slice,die_area_um2,3.4518e+06
odp_slice,excepted_endpoints,638
odp_slice,exceptions,18
odp_slice,hold_slack_ns,0.05667
odp_slice,max_delays_ns,23.27
odp_slice,period_ns,7.27
odp_slice,power_mw,105.125
odp_slice,setup_slack_ns,0.220192
odp_slice,synth_cells,98221
odp_slice,timed_endpoints,40625
odp_slice,wire_length_um,3.6824e+06
odp_slice_rev2,bench_latency_excess_cycles,30
odp_slice_rev2,bench_line_cycles,960
odp_slice_rev2,cell_area_um2,964807
odp_slice_rev2,core_area_um2,3.36431e+06
odp_slice_rev2,die_area_um2,3.4518e+06
odp_slice_rev2,excepted_endpoints,606
odp_slice_rev2,exceptions,18
odp_slice_rev2,hold_slack_ns,0.052833
odp_slice_rev2,max_delays_ns,23.27
odp_slice_rev2,period_ns,7.27
odp_slice_rev2,power_mw,86.964
odp_slice_rev2,setup_slack_ns,0.514487
odp_slice_rev2,synth_cells,52592
odp_slice_rev2,timed_endpoints,34462
odp_slice_rev2,wire_length_um,3.25032e+06
