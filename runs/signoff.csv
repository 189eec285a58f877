name,figure,value
bangkok_bss,bench_cycles_per_bit,6
bangkok_bss,bench_output_gap_bits,17
bangkok_bss,bench_rejoin_bits,501
bangkok_bss,cell_area_um2,824242
bangkok_bss,core_area_um2,3.5062e+06
bangkok_bss,die_area_um2,3.56423e+06
bangkok_bss,excepted_endpoints,14006
bangkok_bss,exceptions,18
bangkok_bss,hold_slack_ns,0.059955
bangkok_bss,max_delays_ns,56.88
bangkok_bss,period_ns,8.68
bangkok_bss,power_mw,27.8708
bangkok_bss,setup_slack_ns,0.862136
bangkok_bss,synth_cells,42418
bangkok_bss,timed_endpoints,40022
bangkok_bss,wire_length_um,2.49003e+06
bangkok_bss_127mhz,bench_cycles_per_bit,6
bangkok_bss_127mhz,bench_output_gap_bits,17
bangkok_bss_127mhz,bench_rejoin_bits,501
bangkok_bss_127mhz,cell_area_um2,824242
bangkok_bss_127mhz,core_area_um2,3.5062e+06
bangkok_bss_127mhz,die_area_um2,3.56423e+06
bangkok_bss_127mhz,excepted_endpoints,14006
bangkok_bss_127mhz,exceptions,18
bangkok_bss_127mhz,hold_slack_ns,0.059955
bangkok_bss_127mhz,max_delays_ns,56.09
bangkok_bss_127mhz,period_ns,7.89
bangkok_bss_127mhz,power_mw,30.6554
bangkok_bss_127mhz,setup_slack_ns,0.092136
bangkok_bss_127mhz,synth_cells,42418
bangkok_bss_127mhz,timed_endpoints,40022
bangkok_bss_127mhz,wire_length_um,2.49003e+06
