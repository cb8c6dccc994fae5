name,figure,value
usb4_decode,bench_cycles,19872
usb4_decode,bench_latency_max_cycles,154
usb4_decode,bench_latency_spread_cycles,1
usb4_decode,bench_sustained_gbps,40
usb4_decode,cell_area_um2,14717.8
usb4_decode,core_area_um2,49145.8
usb4_decode,die_area_um2,51187.2
usb4_decode,excepted_endpoints,22054
usb4_decode,exceptions,30
usb4_decode,hold_slack_ns,0.007099
usb4_decode,max_delays_ns,12.7112
usb4_decode,period_ns,0.7112
usb4_decode,power_mw,247.632
usb4_decode,setup_slack_ns,0.037774
usb4_decode,synth_cells,76628
usb4_decode,timed_endpoints,167096
usb4_decode,wire_length_um,956017
usb4_decode_1.2,bench_cycles,19872
usb4_decode_1.2,bench_latency_max_cycles,154
usb4_decode_1.2,bench_latency_spread_cycles,1
usb4_decode_1.2,bench_sustained_gbps,40
usb4_decode_1.2,cell_area_um2,14435.5
usb4_decode_1.2,core_area_um2,49145.8
usb4_decode_1.2,die_area_um2,51187.2
usb4_decode_1.2,excepted_endpoints,22058
usb4_decode_1.2,exceptions,30
usb4_decode_1.2,hold_slack_ns,0.000869
usb4_decode_1.2,max_delays_ns,12.7112
usb4_decode_1.2,period_ns,0.7112
usb4_decode_1.2,power_mw,182.289
usb4_decode_1.2,setup_slack_ns,0.033003
usb4_decode_1.2,synth_cells,76774
usb4_decode_1.2,timed_endpoints,167182
usb4_decode_1.2,wire_length_um,967054
usb4_decode_1.3,bench_cycles,22231
usb4_decode_1.3,bench_latency_max_cycles,157
usb4_decode_1.3,bench_latency_spread_cycles,1
usb4_decode_1.3,bench_sustained_gbps,40
usb4_decode_1.3,cell_area_um2,14440.9
usb4_decode_1.3,core_area_um2,49145.8
usb4_decode_1.3,die_area_um2,51187.2
usb4_decode_1.3,excepted_endpoints,22058
usb4_decode_1.3,exceptions,30
usb4_decode_1.3,hold_slack_ns,0.004258
usb4_decode_1.3,max_delays_ns,12.25
usb4_decode_1.3,period_ns,0.625
usb4_decode_1.3,power_mw,189.463
usb4_decode_1.3,setup_slack_ns,0.034627
usb4_decode_1.3,synth_cells,77719
usb4_decode_1.3,timed_endpoints,167608
usb4_decode_1.3,wire_length_um,934569
usb4_decode_1.4,bench_cycles,22126
usb4_decode_1.4,bench_latency_max_cycles,157
usb4_decode_1.4,bench_latency_spread_cycles,1
usb4_decode_1.4,bench_sustained_gbps,40
usb4_decode_1.4,cell_area_um2,14392.8
usb4_decode_1.4,core_area_um2,49145.8
usb4_decode_1.4,die_area_um2,51187.2
usb4_decode_1.4,excepted_endpoints,22058
usb4_decode_1.4,exceptions,30
usb4_decode_1.4,hold_slack_ns,0.003013
usb4_decode_1.4,max_delays_ns,12.25
usb4_decode_1.4,period_ns,0.625
usb4_decode_1.4,power_mw,189.596
usb4_decode_1.4,setup_slack_ns,0.018384
usb4_decode_1.4,synth_cells,75280
usb4_decode_1.4,timed_endpoints,168190
usb4_decode_1.4,wire_length_um,929048
usb4_decode_eco,bench_cycles,19872
usb4_decode_eco,bench_latency_max_cycles,154
usb4_decode_eco,bench_latency_spread_cycles,1
usb4_decode_eco,bench_sustained_gbps,40
usb4_decode_eco,cell_area_um2,14724.3
usb4_decode_eco,core_area_um2,49145.8
usb4_decode_eco,die_area_um2,51187.2
usb4_decode_eco,excepted_endpoints,22058
usb4_decode_eco,exceptions,30
usb4_decode_eco,hold_slack_ns,0.006996
usb4_decode_eco,max_delays_ns,12.7112
usb4_decode_eco,period_ns,0.7112
usb4_decode_eco,power_mw,247.661
usb4_decode_eco,setup_slack_ns,0.0385
usb4_decode_eco,synth_cells,76604
usb4_decode_eco,timed_endpoints,167110
usb4_decode_eco,wire_length_um,957936
