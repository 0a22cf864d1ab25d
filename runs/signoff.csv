name,figure,value
bhs_hopper-aging,bench_boost_lag_slots,0
bhs_hopper-aging,bench_contention_copy_pct,100
bhs_hopper-aging,bench_copy_pct,100
bhs_hopper-aging,bench_first_copy_cycles,7
bhs_hopper-aging,bench_ingress_pct,100
bhs_hopper-aging,cell_area_um2,4713.39
bhs_hopper-aging,core_area_um2,13105.7
bhs_hopper-aging,die_area_um2,13604.9
bhs_hopper-aging,excepted_endpoints,0
bhs_hopper-aging,exceptions,2
bhs_hopper-aging,hold_slack_ns,0.011895
bhs_hopper-aging,period_ns,1.25
bhs_hopper-aging,power_mw,54.1777
bhs_hopper-aging,setup_slack_ns,0.13017
bhs_hopper-aging,synth_cells,28836
bhs_hopper-aging,timed_endpoints,27828
bhs_hopper-aging,wire_length_um,202783
bhs_hopper-aging-metal-trial,bench_boost_lag_slots,0
bhs_hopper-aging-metal-trial,bench_contention_copy_pct,100
bhs_hopper-aging-metal-trial,bench_copy_pct,100
bhs_hopper-aging-metal-trial,bench_first_copy_cycles,7
bhs_hopper-aging-metal-trial,bench_ingress_pct,100
bhs_hopper-aging-metal-trial,cell_area_um2,4713.39
bhs_hopper-aging-metal-trial,core_area_um2,13105.7
bhs_hopper-aging-metal-trial,die_area_um2,13604.9
bhs_hopper-aging-metal-trial,excepted_endpoints,0
bhs_hopper-aging-metal-trial,exceptions,2
bhs_hopper-aging-metal-trial,hold_slack_ns,0.011638
bhs_hopper-aging-metal-trial,period_ns,1.25
bhs_hopper-aging-metal-trial,power_mw,54.1778
bhs_hopper-aging-metal-trial,setup_slack_ns,0.130169
bhs_hopper-aging-metal-trial,synth_cells,28836
bhs_hopper-aging-metal-trial,timed_endpoints,27828
bhs_hopper-aging-metal-trial,wire_length_um,202814
bhs_hopper-base,bench_contention_copy_pct,100
bhs_hopper-base,bench_copy_pct,100
bhs_hopper-base,bench_first_copy_cycles,7
bhs_hopper-base,bench_ingress_pct,100
bhs_hopper-base,cell_area_um2,4048.14
bhs_hopper-base,core_area_um2,13105.7
bhs_hopper-base,die_area_um2,13604.9
bhs_hopper-base,excepted_endpoints,0
bhs_hopper-base,exceptions,2
bhs_hopper-base,hold_slack_ns,0.014714
bhs_hopper-base,period_ns,1.25
bhs_hopper-base,power_mw,54.1127
bhs_hopper-base,setup_slack_ns,0.130412
bhs_hopper-base,synth_cells,23951
bhs_hopper-base,timed_endpoints,24644
bhs_hopper-base,wire_length_um,167761
bhs_top-aging,bench_boost_lag_slots,0
bhs_top-aging,bench_contention_copy_pct,100
bhs_top-aging,bench_copy_pct,100
bhs_top-aging,bench_first_copy_cycles,7
bhs_top-aging,bench_ingress_pct,100
bhs_top-aging,cell_area_um2,1840.42
bhs_top-aging,core_area_um2,139227
bhs_top-aging,die_area_um2,141019
bhs_top-aging,excepted_endpoints,344
bhs_top-aging,exceptions,14
bhs_top-aging,hold_slack_ns,0.011769
bhs_top-aging,max_delays_ns,11.25
bhs_top-aging,period_ns,1.25
bhs_top-aging,power_mw,436.3
bhs_top-aging,setup_slack_ns,0.035102
bhs_top-aging,synth_cells,5489
bhs_top-aging,timed_endpoints,9662
bhs_top-aging,wire_length_um,347879
bhs_top-aging-rev02,bench_boost_lag_slots,0
bhs_top-aging-rev02,bench_contention_copy_pct,100
bhs_top-aging-rev02,bench_copy_pct,100
bhs_top-aging-rev02,bench_first_copy_cycles,7
bhs_top-aging-rev02,bench_ingress_pct,100
bhs_top-aging-rev02,bench_slip_cases,6
bhs_top-aging-rev02,bench_slip_misses,0
bhs_top-aging-rev02,cell_area_um2,1840.42
bhs_top-aging-rev02,core_area_um2,139227
bhs_top-aging-rev02,die_area_um2,141019
bhs_top-aging-rev02,excepted_endpoints,344
bhs_top-aging-rev02,exceptions,14
bhs_top-aging-rev02,hold_slack_ns,0.011767
bhs_top-aging-rev02,max_delays_ns,11.25
bhs_top-aging-rev02,period_ns,1.25
bhs_top-aging-rev02,power_mw,436.301
bhs_top-aging-rev02,setup_slack_ns,0.034958
bhs_top-aging-rev02,synth_cells,5522
bhs_top-aging-rev02,timed_endpoints,9664
bhs_top-aging-rev02,wire_length_um,349004
bhs_top-base,bench_contention_copy_pct,100
bhs_top-base,bench_copy_pct,100
bhs_top-base,bench_first_copy_cycles,7
bhs_top-base,bench_ingress_pct,100
bhs_top-base,cell_area_um2,1840.42
bhs_top-base,core_area_um2,139227
bhs_top-base,die_area_um2,141019
bhs_top-base,excepted_endpoints,344
bhs_top-base,exceptions,14
bhs_top-base,hold_slack_ns,0.011769
bhs_top-base,max_delays_ns,11.25
bhs_top-base,period_ns,1.25
bhs_top-base,power_mw,435.784
bhs_top-base,setup_slack_ns,0.111545
bhs_top-base,synth_cells,5489
bhs_top-base,timed_endpoints,9662
bhs_top-base,wire_length_um,347879
bhs_top-base-rev02,bench_contention_copy_pct,100
bhs_top-base-rev02,bench_copy_pct,100
bhs_top-base-rev02,bench_first_copy_cycles,7
bhs_top-base-rev02,bench_ingress_pct,100
bhs_top-base-rev02,bench_slip_cases,6
bhs_top-base-rev02,bench_slip_misses,0
bhs_top-base-rev02,cell_area_um2,1840.42
bhs_top-base-rev02,core_area_um2,139227
bhs_top-base-rev02,die_area_um2,141019
bhs_top-base-rev02,excepted_endpoints,344
bhs_top-base-rev02,exceptions,14
bhs_top-base-rev02,hold_slack_ns,0.011767
bhs_top-base-rev02,max_delays_ns,11.25
bhs_top-base-rev02,period_ns,1.25
bhs_top-base-rev02,power_mw,435.785
bhs_top-base-rev02,setup_slack_ns,0.100872
bhs_top-base-rev02,synth_cells,5522
bhs_top-base-rev02,timed_endpoints,9664
bhs_top-base-rev02,wire_length_um,349006
