name,figure,value
belukha_fce,bench_delivered_word_ratio,1
belukha_fce,bench_lun_decision_cycles,10
belukha_fce,bench_offered_words_per_cycle,4
belukha_fce,bench_runt_command_alone,10
belukha_fce,bench_runt_command_cut,0
belukha_fce,bench_runt_command_peak_words,14
belukha_fce,bench_runt_command_wait,14
belukha_fce,bench_runt_command_wait_behind_runt,14
belukha_fce,bench_traffic_end_ns,42400
belukha_fce,bench_traffic_start_ns,5581
belukha_fce,cell_area_um2,344919
belukha_fce,core_area_um2,4.94103e+06
belukha_fce,die_area_um2,5.02458e+06
belukha_fce,excepted_endpoints,3430
belukha_fce,exceptions,21
belukha_fce,hold_slack_ns,0.125728
belukha_fce,max_delays_ns,8.33
belukha_fce,period_ns,8.33
belukha_fce,power_mw,87.2554
belukha_fce,setup_slack_ns,0.192321
belukha_fce,synth_cells,12381
belukha_fce,timed_endpoints,34917
belukha_fce,wire_length_um,2.16129e+06
belukha_fce_clk,bench_delivered_word_ratio,1
belukha_fce_clk,bench_lun_decision_cycles,10
belukha_fce_clk,bench_offered_words_per_cycle,4
belukha_fce_clk,bench_runt_command_alone,10
belukha_fce_clk,bench_runt_command_cut,0
belukha_fce_clk,bench_runt_command_peak_words,14
belukha_fce_clk,bench_runt_command_wait,14
belukha_fce_clk,bench_runt_command_wait_behind_runt,14
belukha_fce_clk,bench_traffic_end_ns,42400
belukha_fce_clk,bench_traffic_start_ns,5581
belukha_fce_clk,cell_area_um2,340639
belukha_fce_clk,core_area_um2,4.94103e+06
belukha_fce_clk,die_area_um2,5.02458e+06
belukha_fce_clk,excepted_endpoints,3526
belukha_fce_clk,exceptions,21
belukha_fce_clk,hold_slack_ns,0.110397
belukha_fce_clk,max_delays_ns,8.33
belukha_fce_clk,period_ns,8.33
belukha_fce_clk,power_mw,84.1273
belukha_fce_clk,setup_slack_ns,0.223573
belukha_fce_clk,synth_cells,12414
belukha_fce_clk,timed_endpoints,34849
belukha_fce_clk,wire_length_um,2.14569e+06
belukha_fce_dft,bench_delivered_word_ratio,1
belukha_fce_dft,bench_lun_decision_cycles,10
belukha_fce_dft,bench_offered_words_per_cycle,4
belukha_fce_dft,bench_runt_command_alone,10
belukha_fce_dft,bench_runt_command_cut,0
belukha_fce_dft,bench_runt_command_peak_words,14
belukha_fce_dft,bench_runt_command_wait,14
belukha_fce_dft,bench_runt_command_wait_behind_runt,14
belukha_fce_dft,bench_traffic_end_ns,42400
belukha_fce_dft,bench_traffic_start_ns,5581
belukha_fce_dft,cell_area_um2,346661
belukha_fce_dft,core_area_um2,4.94103e+06
belukha_fce_dft,die_area_um2,5.02458e+06
belukha_fce_dft,excepted_endpoints,3558
belukha_fce_dft,exceptions,21
belukha_fce_dft,hold_slack_ns,0.110397
belukha_fce_dft,max_delays_ns,8.33
belukha_fce_dft,period_ns,8.33
belukha_fce_dft,power_mw,85.9188
belukha_fce_dft,setup_slack_ns,0.035638
belukha_fce_dft,synth_cells,12478
belukha_fce_dft,timed_endpoints,35425
belukha_fce_dft,wire_length_um,2.27109e+06
belukha_fce_eco,bench_delivered_word_ratio,1
belukha_fce_eco,bench_lun_decision_cycles,10
belukha_fce_eco,bench_offered_words_per_cycle,4
belukha_fce_eco,bench_runt_command_alone,10
belukha_fce_eco,bench_runt_command_cut,0
belukha_fce_eco,bench_runt_command_peak_words,14
belukha_fce_eco,bench_runt_command_wait,14
belukha_fce_eco,bench_runt_command_wait_behind_runt,14
belukha_fce_eco,bench_traffic_end_ns,42400
belukha_fce_eco,bench_traffic_start_ns,5581
belukha_fce_eco,cell_area_um2,340632
belukha_fce_eco,core_area_um2,4.94103e+06
belukha_fce_eco,die_area_um2,5.02458e+06
belukha_fce_eco,excepted_endpoints,3526
belukha_fce_eco,exceptions,21
belukha_fce_eco,hold_slack_ns,0.110397
belukha_fce_eco,max_delays_ns,8.33
belukha_fce_eco,period_ns,8.33
belukha_fce_eco,power_mw,84.1245
belukha_fce_eco,setup_slack_ns,0.240869
belukha_fce_eco,synth_cells,12414
belukha_fce_eco,timed_endpoints,34849
belukha_fce_eco,wire_length_um,2.14567e+06
belukha_fce_fill,bench_delivered_word_ratio,1
belukha_fce_fill,bench_lun_decision_cycles,10
belukha_fce_fill,bench_offered_words_per_cycle,4
belukha_fce_fill,bench_runt_command_alone,10
belukha_fce_fill,bench_runt_command_cut,0
belukha_fce_fill,bench_runt_command_peak_words,14
belukha_fce_fill,bench_runt_command_wait,14
belukha_fce_fill,bench_runt_command_wait_behind_runt,14
belukha_fce_fill,bench_traffic_end_ns,42400
belukha_fce_fill,bench_traffic_start_ns,5581
belukha_fce_fill,cell_area_um2,344919
belukha_fce_fill,core_area_um2,4.94103e+06
belukha_fce_fill,die_area_um2,5.02458e+06
belukha_fce_fill,excepted_endpoints,3430
belukha_fce_fill,exceptions,21
belukha_fce_fill,hold_slack_ns,0.125728
belukha_fce_fill,max_delays_ns,8.33
belukha_fce_fill,period_ns,8.33
belukha_fce_fill,power_mw,87.2555
belukha_fce_fill,setup_slack_ns,0.192321
belukha_fce_fill,synth_cells,12381
belukha_fce_fill,timed_endpoints,34917
belukha_fce_fill,wire_length_um,2.16129e+06
port_partition,bench_delivered_word_ratio,1
port_partition,bench_lun_decision_cycles,10
port_partition,bench_offered_words_per_cycle,4
port_partition,bench_runt_command_alone,10
port_partition,bench_runt_command_cut,0
port_partition,bench_runt_command_peak_words,14
port_partition,bench_runt_command_wait,14
port_partition,bench_runt_command_wait_behind_runt,14
port_partition,bench_traffic_end_ns,42400
port_partition,bench_traffic_start_ns,5581
port_partition,cell_area_um2,345371
port_partition,core_area_um2,863219
port_partition,die_area_um2,899712
port_partition,excepted_endpoints,0
port_partition,exceptions,8
port_partition,hold_slack_ns,0.114168
port_partition,period_ns,8.33
port_partition,power_mw,16.4248
port_partition,setup_slack_ns,0.589851
port_partition,synth_cells,12335
port_partition,timed_endpoints,42986
port_partition,wire_length_um,1.09278e+06
port_partition_dft,bench_delivered_word_ratio,1
port_partition_dft,bench_lun_decision_cycles,10
port_partition_dft,bench_offered_words_per_cycle,4
port_partition_dft,bench_runt_command_alone,10
port_partition_dft,bench_runt_command_cut,0
port_partition_dft,bench_runt_command_peak_words,14
port_partition_dft,bench_runt_command_wait,14
port_partition_dft,bench_runt_command_wait_behind_runt,14
port_partition_dft,bench_traffic_end_ns,42400
port_partition_dft,bench_traffic_start_ns,5581
port_partition_dft,cell_area_um2,363504
port_partition_dft,core_area_um2,863219
port_partition_dft,die_area_um2,899712
port_partition_dft,excepted_endpoints,0
port_partition_dft,exceptions,8
port_partition_dft,hold_slack_ns,0.107941
port_partition_dft,period_ns,8.33
port_partition_dft,power_mw,16.4404
port_partition_dft,setup_slack_ns,0.006306
port_partition_dft,synth_cells,12904
port_partition_dft,timed_endpoints,43166
port_partition_dft,wire_length_um,1.42774e+06
port_partition_eco,bench_delivered_word_ratio,1
port_partition_eco,bench_lun_decision_cycles,10
port_partition_eco,bench_offered_words_per_cycle,4
port_partition_eco,bench_runt_command_alone,10
port_partition_eco,bench_runt_command_cut,0
port_partition_eco,bench_runt_command_peak_words,14
port_partition_eco,bench_runt_command_wait,14
port_partition_eco,bench_runt_command_wait_behind_runt,14
port_partition_eco,bench_traffic_end_ns,42400
port_partition_eco,bench_traffic_start_ns,5581
port_partition_eco,cell_area_um2,348443
port_partition_eco,core_area_um2,863219
port_partition_eco,die_area_um2,899712
port_partition_eco,excepted_endpoints,0
port_partition_eco,exceptions,8
port_partition_eco,hold_slack_ns,0.115495
port_partition_eco,period_ns,8.33
port_partition_eco,power_mw,16.0831
port_partition_eco,setup_slack_ns,0.299404
port_partition_eco,synth_cells,12272
port_partition_eco,timed_endpoints,42878
port_partition_eco,wire_length_um,1.10036e+06
port_partition_fill,bench_delivered_word_ratio,1
port_partition_fill,bench_lun_decision_cycles,10
port_partition_fill,bench_offered_words_per_cycle,4
port_partition_fill,bench_runt_command_alone,10
port_partition_fill,bench_runt_command_cut,0
port_partition_fill,bench_runt_command_peak_words,14
port_partition_fill,bench_runt_command_wait,14
port_partition_fill,bench_runt_command_wait_behind_runt,14
port_partition_fill,bench_traffic_end_ns,42400
port_partition_fill,bench_traffic_start_ns,5581
port_partition_fill,cell_area_um2,345371
port_partition_fill,core_area_um2,863219
port_partition_fill,die_area_um2,899712
port_partition_fill,excepted_endpoints,0
port_partition_fill,exceptions,8
port_partition_fill,hold_slack_ns,0.114168
port_partition_fill,period_ns,8.33
port_partition_fill,power_mw,16.4248
port_partition_fill,setup_slack_ns,0.589851
port_partition_fill,synth_cells,12335
port_partition_fill,timed_endpoints,42986
port_partition_fill,wire_length_um,1.09278e+06
