name,figure,value
allier_ecm,bench_open_accept_cycles,9
allier_ecm,bench_phy_dwords_per_kcycle,666
allier_ecm,cell_area_um2,12584.2
allier_ecm,core_area_um2,33375.4
allier_ecm,die_area_um2,34995.7
allier_ecm,excepted_endpoints,35200
allier_ecm,exceptions,23
allier_ecm,hold_slack_ns,0.008507
allier_ecm,max_delays_ns,11.111
allier_ecm,period_ns,1.111
allier_ecm,power_mw,92.7314
allier_ecm,setup_slack_ns,0.051081
allier_ecm,synth_cells,76548
allier_ecm,timed_endpoints,74396
allier_ecm,wire_length_um,644652
allier_ecm_compact,bench_open_accept_cycles,9
allier_ecm_compact,bench_phy_dwords_per_kcycle,666
allier_ecm_compact,cell_area_um2,12726.3
allier_ecm_compact,core_area_um2,25843.6
allier_ecm_compact,die_area_um2,27272
allier_ecm_compact,excepted_endpoints,35200
allier_ecm_compact,exceptions,23
allier_ecm_compact,hold_slack_ns,0.012572
allier_ecm_compact,max_delays_ns,11.111
allier_ecm_compact,period_ns,1.111
allier_ecm_compact,power_mw,93.2025
allier_ecm_compact,setup_slack_ns,0.044666
allier_ecm_compact,synth_cells,76548
allier_ecm_compact,timed_endpoints,74396
allier_ecm_compact,wire_length_um,662946
allier_ecm_compact_eco1,bench_open_accept_cycles,9
allier_ecm_compact_eco1,bench_phy_dwords_per_kcycle,666
allier_ecm_compact_eco1,cell_area_um2,11929.5
allier_ecm_compact_eco1,core_area_um2,25843.6
allier_ecm_compact_eco1,die_area_um2,27272
allier_ecm_compact_eco1,excepted_endpoints,33602
allier_ecm_compact_eco1,exceptions,23
allier_ecm_compact_eco1,hold_slack_ns,0.00765
allier_ecm_compact_eco1,max_delays_ns,11.111
allier_ecm_compact_eco1,period_ns,1.111
allier_ecm_compact_eco1,power_mw,91.9112
allier_ecm_compact_eco1,setup_slack_ns,0.028736
allier_ecm_compact_eco1,synth_cells,71430
allier_ecm_compact_eco1,timed_endpoints,71018
allier_ecm_compact_eco1,wire_length_um,595619
allier_ecm_eco1,bench_open_accept_cycles,9
allier_ecm_eco1,bench_phy_dwords_per_kcycle,666
allier_ecm_eco1,cell_area_um2,11796.6
allier_ecm_eco1,core_area_um2,33375.4
allier_ecm_eco1,die_area_um2,34995.7
allier_ecm_eco1,excepted_endpoints,33602
allier_ecm_eco1,exceptions,23
allier_ecm_eco1,hold_slack_ns,0.009406
allier_ecm_eco1,max_delays_ns,11.111
allier_ecm_eco1,period_ns,1.111
allier_ecm_eco1,power_mw,91.6778
allier_ecm_eco1,setup_slack_ns,0.0332
allier_ecm_eco1,synth_cells,71430
allier_ecm_eco1,timed_endpoints,71018
allier_ecm_eco1,wire_length_um,609992
