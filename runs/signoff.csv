name,figure,value
bangkok_bss,bench_cycles_per_bit,6
bangkok_bss,bench_output_gap_bits,167
bangkok_bss,bench_rejoin_bits,661
bangkok_bss,cell_area_um2,704709
bangkok_bss,core_area_um2,3.5062e+06
bangkok_bss,die_area_um2,3.56423e+06
bangkok_bss,excepted_endpoints,12548
bangkok_bss,exceptions,14
bangkok_bss,hold_slack_ns,0.122856
bangkok_bss,max_delays_ns,51.88
bangkok_bss,period_ns,8.68
bangkok_bss,power_mw,29.8117
bangkok_bss,setup_slack_ns,0.868031
bangkok_bss,synth_cells,34984
bangkok_bss,timed_endpoints,35778
bangkok_bss,wire_length_um,2.00433e+06
