name,figure,value
polcalock,bench_bist_cycles,5126
polcalock,bench_lanes,12
polcalock,bench_search_cycles,307205
polcalock,cell_area_um2,992923
polcalock,clock_sequential_power_mw,22.593
polcalock,core_area_um2,4.32519e+06
polcalock,die_area_um2,8.02815e+06
polcalock,excepted_endpoints,216988
polcalock,exceptions,32
polcalock,hold_slack_ns,0.075464
polcalock,max_delays_ns,160.637
polcalock,period_ns,8.695
polcalock,power_mw,29.2994
polcalock,search_overhead_cycles,5
polcalock,setup_slack_ns,1.10055
polcalock,synth_cells,37676
polcalock,timed_endpoints,98008
polcalock,wire_length_um,3.67488e+06
polcalock-eco1,bench_bist_cycles,5126
polcalock-eco1,bench_lanes,12
polcalock-eco1,bench_search_cycles,307205
polcalock-eco1,cell_area_um2,987469
polcalock-eco1,clock_sequential_power_mw,22.0707
polcalock-eco1,core_area_um2,4.32519e+06
polcalock-eco1,die_area_um2,8.02815e+06
polcalock-eco1,excepted_endpoints,18562
polcalock-eco1,exceptions,24
polcalock-eco1,hold_slack_ns,0.07541
polcalock-eco1,max_delays_ns,53.247
polcalock-eco1,period_ns,8.695
polcalock-eco1,power_mw,28.7034
polcalock-eco1,search_overhead_cycles,5
polcalock-eco1,setup_slack_ns,0.894123
polcalock-eco1,synth_cells,37826
polcalock-eco1,timed_endpoints,97980
polcalock-eco1,wire_length_um,3.57546e+06
