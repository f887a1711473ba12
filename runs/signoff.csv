name,figure,value
pf_bank,bench_burst_rate_pct,100
pf_bank,bench_event_rate_pct,100
pf_bank,bench_trigger_latency_cycles,9
pf_bank,cell_area_um2,2656.42
pf_bank,core_area_um2,9961.06
pf_bank,die_area_um2,11009.9
pf_bank,excepted_endpoints,0
pf_bank,exceptions,1
pf_bank,hold_slack_ns,0.003332
pf_bank,period_ns,1.111
pf_bank,power_mw,25.3971
pf_bank,setup_slack_ns,0.017113
pf_bank,synth_cells,14604
pf_bank,timed_endpoints,13042
pf_bank,wire_length_um,164380
pf_builder,bench_burst_rate_pct,100
pf_builder,bench_event_rate_pct,100
pf_builder,bench_trigger_latency_cycles,9
pf_builder,cell_area_um2,3410.42
pf_builder,core_area_um2,7348.32
pf_builder,die_area_um2,8370.09
pf_builder,excepted_endpoints,0
pf_builder,exceptions,1
pf_builder,hold_slack_ns,0.005219
pf_builder,period_ns,1.111
pf_builder,power_mw,46.6144
pf_builder,setup_slack_ns,0.016992
pf_builder,synth_cells,18810
pf_builder,timed_endpoints,18774
pf_builder,wire_length_um,170215
samfya_pf,bench_burst_rate_pct,100
samfya_pf,bench_event_rate_pct,100
samfya_pf,bench_trigger_latency_cycles,9
samfya_pf,cell_area_um2,2649.3
samfya_pf,core_area_um2,74972.6
samfya_pf,die_area_um2,77505.4
samfya_pf,excepted_endpoints,0
samfya_pf,exceptions,1
samfya_pf,hold_slack_ns,0.00606
samfya_pf,period_ns,1.111
samfya_pf,power_mw,154.448
samfya_pf,setup_slack_ns,0.025745
samfya_pf,synth_cells,10871
samfya_pf,timed_endpoints,16066
samfya_pf,wire_length_um,253637
