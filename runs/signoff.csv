name,figure,value
bangkok_bss,bench_cycles_per_bit,6
bangkok_bss,bench_output_gap_bits,17
bangkok_bss,bench_rejoin_bits,661
bangkok_bss,cell_area_um2,688851
bangkok_bss,core_area_um2,3.5062e+06
bangkok_bss,die_area_um2,3.56423e+06
bangkok_bss,excepted_endpoints,12574
bangkok_bss,exceptions,14
bangkok_bss,hold_slack_ns,0.07052
bangkok_bss,max_delays_ns,51.88
bangkok_bss,period_ns,8.68
bangkok_bss,power_mw,25.528
bangkok_bss,setup_slack_ns,0.543398
bangkok_bss,synth_cells,33883
bangkok_bss,timed_endpoints,35812
bangkok_bss,wire_length_um,1.97396e+06
