name,figure,value
limequat_srt,bench_burst_rate,1000
limequat_srt,bench_idle_end_ns,23498
limequat_srt,bench_idle_start_ns,19942
limequat_srt,bench_sector_cycles,21389
limequat_srt,bench_sector_end_ns,19860
limequat_srt,bench_sector_start_ns,846
limequat_srt,cell_area_um2,10947.1
limequat_srt,core_area_um2,29907.7
limequat_srt,die_area_um2,31827.6
limequat_srt,die_aspect,1.61462
limequat_srt,excepted_endpoints,7754
limequat_srt,exceptions,57
limequat_srt,hold_slack_ns,0.004672
limequat_srt,max_delays_ns,24.267
limequat_srt,period_ns,0.889
limequat_srt,power_mw,78.9639
limequat_srt,setup_slack_ns,0.004716
limequat_srt,synth_cells,67363
limequat_srt,timed_endpoints,33232
limequat_srt,wire_length_um,405905
limequat_srt_fault_irq,bench_burst_rate,1000
limequat_srt_fault_irq,bench_idle_end_ns,23498
limequat_srt_fault_irq,bench_idle_start_ns,19942
limequat_srt_fault_irq,bench_sector_cycles,21389
limequat_srt_fault_irq,bench_sector_end_ns,19860
limequat_srt_fault_irq,bench_sector_start_ns,846
limequat_srt_fault_irq,cell_area_um2,8947.7
limequat_srt_fault_irq,core_area_um2,29907.7
limequat_srt_fault_irq,die_area_um2,31827.6
limequat_srt_fault_irq,die_aspect,1.61462
limequat_srt_fault_irq,excepted_endpoints,5450
limequat_srt_fault_irq,exceptions,52
limequat_srt_fault_irq,hold_slack_ns,0.005017
limequat_srt_fault_irq,max_delays_ns,18.978
limequat_srt_fault_irq,period_ns,0.889
limequat_srt_fault_irq,power_mw,75.1754
limequat_srt_fault_irq,setup_slack_ns,0.00173
limequat_srt_fault_irq,synth_cells,56483
limequat_srt_fault_irq,timed_endpoints,33195
limequat_srt_fault_irq,wire_length_um,355757
