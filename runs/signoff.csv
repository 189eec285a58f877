name,figure,value
bangkok_bss,bench_cycles_per_bit,6
bangkok_bss,bench_rejoin_bits,668
bangkok_bss,cell_area_um2,690695
bangkok_bss,core_area_um2,3.51533e+06
bangkok_bss,die_area_um2,3.57342e+06
bangkok_bss,excepted_endpoints,12842
bangkok_bss,exceptions,14
bangkok_bss,hold_slack_ns,0.126709
bangkok_bss,max_delays_ns,51.88
bangkok_bss,period_ns,8.68
bangkok_bss,power_mw,30.4438
bangkok_bss,setup_slack_ns,0.967227
bangkok_bss,synth_cells,32619
bangkok_bss,timed_endpoints,36660
bangkok_bss,wire_length_um,1.87856e+06
