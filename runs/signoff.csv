name,figure,value
bangkok_bss,bench_cycles_per_bit,6
bangkok_bss,bench_rejoin_bits,661
bangkok_bss,cell_area_um2,678723
bangkok_bss,core_area_um2,3.5062e+06
bangkok_bss,die_area_um2,3.56423e+06
bangkok_bss,excepted_endpoints,12644
bangkok_bss,exceptions,14
bangkok_bss,hold_slack_ns,0.124533
bangkok_bss,max_delays_ns,51.88
bangkok_bss,period_ns,8.68
bangkok_bss,power_mw,29.9189
bangkok_bss,setup_slack_ns,0.940639
bangkok_bss,synth_cells,32077
bangkok_bss,timed_endpoints,36066
bangkok_bss,wire_length_um,1.85512e+06
