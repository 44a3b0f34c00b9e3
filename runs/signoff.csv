name,figure,value
tbc_chip,bench_read_to_pin_cycles,10
tbc_chip,bench_yc_mpairs_per_s,54.118
tbc_chip,cell_area_um2,741600
tbc_chip,core_area_um2,4.59354e+06
tbc_chip,die_area_um2,8.50563e+06
tbc_chip,excepted_endpoints,13921
tbc_chip,exceptions,38
tbc_chip,hold_slack_ns,0.113195
tbc_chip,max_delays_ns,36.992
tbc_chip,multicycles,3
tbc_chip,period_ns,8.474
tbc_chip,power_mw,69.7443
tbc_chip,read_to_pin_spread_cycles,0
tbc_chip,setup_slack_ns,0.690266
tbc_chip,synth_cells,29626
tbc_chip,timed_endpoints,72170
tbc_chip,wire_length_um,3.12655e+06
tbc_chip-eco1,bench_read_to_pin_cycles,10
tbc_chip-eco1,bench_yc_mpairs_per_s,54.118
tbc_chip-eco1,cell_area_um2,741600
tbc_chip-eco1,core_area_um2,4.59354e+06
tbc_chip-eco1,die_area_um2,8.50563e+06
tbc_chip-eco1,excepted_endpoints,13921
tbc_chip-eco1,exceptions,38
tbc_chip-eco1,hold_slack_ns,0.113195
tbc_chip-eco1,max_delays_ns,36.992
tbc_chip-eco1,multicycles,3
tbc_chip-eco1,period_ns,8.474
tbc_chip-eco1,power_mw,69.7525
tbc_chip-eco1,read_to_pin_spread_cycles,0
tbc_chip-eco1,setup_slack_ns,0.689159
tbc_chip-eco1,synth_cells,29622
tbc_chip-eco1,timed_endpoints,72170
tbc_chip-eco1,wire_length_um,3.13846e+06
tbc_chip-lp,bench_read_to_pin_cycles,10
tbc_chip-lp,bench_yc_mpairs_per_s,54.118
tbc_chip-lp,cell_area_um2,744557
tbc_chip-lp,core_area_um2,4.59354e+06
tbc_chip-lp,die_area_um2,8.50563e+06
tbc_chip-lp,excepted_endpoints,13432
tbc_chip-lp,exceptions,38
tbc_chip-lp,hold_slack_ns,0.131869
tbc_chip-lp,max_delays_ns,36.992
tbc_chip-lp,multicycles,3
tbc_chip-lp,period_ns,8.474
tbc_chip-lp,power_mw,59.9614
tbc_chip-lp,read_to_pin_spread_cycles,0
tbc_chip-lp,setup_slack_ns,0.350717
tbc_chip-lp,synth_cells,24443
tbc_chip-lp,timed_endpoints,73922
tbc_chip-lp,wire_length_um,3.16107e+06
tbc_chip-lp1,bench_read_to_pin_cycles,10
tbc_chip-lp1,bench_yc_mpairs_per_s,54.118
tbc_chip-lp1,cell_area_um2,759257
tbc_chip-lp1,core_area_um2,4.59354e+06
tbc_chip-lp1,die_area_um2,8.50563e+06
tbc_chip-lp1,excepted_endpoints,13811
tbc_chip-lp1,exceptions,38
tbc_chip-lp1,hold_slack_ns,0.137853
tbc_chip-lp1,max_delays_ns,36.992
tbc_chip-lp1,multicycles,3
tbc_chip-lp1,period_ns,8.474
tbc_chip-lp1,power_mw,60.5715
tbc_chip-lp1,read_to_pin_spread_cycles,0
tbc_chip-lp1,setup_slack_ns,0.151969
tbc_chip-lp1,synth_cells,25035
tbc_chip-lp1,timed_endpoints,75463
tbc_chip-lp1,wire_length_um,3.05946e+06
tbc_chip-sp,bench_read_to_pin_cycles,10
tbc_chip-sp,bench_yc_mpairs_per_s,54.118
tbc_chip-sp,cell_area_um2,711599
tbc_chip-sp,core_area_um2,3.01149e+06
tbc_chip-sp,die_area_um2,6.29499e+06
tbc_chip-sp,excepted_endpoints,13544
tbc_chip-sp,exceptions,38
tbc_chip-sp,hold_slack_ns,0.140533
tbc_chip-sp,max_delays_ns,36.992
tbc_chip-sp,multicycles,3
tbc_chip-sp,period_ns,8.474
tbc_chip-sp,power_mw,52.9214
tbc_chip-sp,read_to_pin_spread_cycles,0
tbc_chip-sp,setup_slack_ns,0.898219
tbc_chip-sp,synth_cells,25170
tbc_chip-sp,timed_endpoints,70629
tbc_chip-sp,wire_length_um,2.8189e+06
tbc_chip-sp1,bench_read_to_pin_cycles,10
tbc_chip-sp1,bench_yc_mpairs_per_s,54.118
tbc_chip-sp1,cell_area_um2,731735
tbc_chip-sp1,core_area_um2,3.01149e+06
tbc_chip-sp1,die_area_um2,6.29499e+06
tbc_chip-sp1,excepted_endpoints,13923
tbc_chip-sp1,exceptions,38
tbc_chip-sp1,hold_slack_ns,0.140927
tbc_chip-sp1,max_delays_ns,36.992
tbc_chip-sp1,multicycles,3
tbc_chip-sp1,period_ns,8.474
tbc_chip-sp1,power_mw,52.5992
tbc_chip-sp1,read_to_pin_spread_cycles,0
tbc_chip-sp1,setup_slack_ns,-0.029193
tbc_chip-sp1,synth_cells,25782
tbc_chip-sp1,timed_endpoints,72186
tbc_chip-sp1,wire_length_um,2.72998e+06
