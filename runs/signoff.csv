name,figure,value
rawang_dsp,bench_simd_ops_per_cycle,0.9697
rawang_dsp,cell_area_um2,7384.16
rawang_dsp,core_area_um2,63078.9
rawang_dsp,die_area_um2,64297.8
rawang_dsp,excepted_endpoints,726
rawang_dsp,exceptions,9
rawang_dsp,hold_slack_ns,0.007949
rawang_dsp,max_delays_ns,1.111
rawang_dsp,period_ns,1.111
rawang_dsp,power_mw,110.463
rawang_dsp,setup_slack_ns,0.070605
rawang_dsp,synth_cells,36871
rawang_dsp,timed_endpoints,42342
rawang_dsp,wire_length_um,1.13669e+06
rawang_dsp-eco,bench_simd_ops_per_cycle,0.9697
rawang_dsp-eco,cell_area_um2,7419.28
rawang_dsp-eco,core_area_um2,63078.9
rawang_dsp-eco,die_area_um2,64297.8
rawang_dsp-eco,excepted_endpoints,726
rawang_dsp-eco,exceptions,9
rawang_dsp-eco,hold_slack_ns,0.00499
rawang_dsp-eco,max_delays_ns,1.111
rawang_dsp-eco,period_ns,1.111
rawang_dsp-eco,power_mw,110.568
rawang_dsp-eco,setup_slack_ns,0.030403
rawang_dsp-eco,synth_cells,37093
rawang_dsp-eco,timed_endpoints,42538
rawang_dsp-eco,wire_length_um,1.14643e+06
rawang_dsp-eco12,bench_simd_ops_per_cycle,0.9697
rawang_dsp-eco12,cell_area_um2,7420.1
rawang_dsp-eco12,core_area_um2,63078.9
rawang_dsp-eco12,die_area_um2,64297.8
rawang_dsp-eco12,excepted_endpoints,726
rawang_dsp-eco12,exceptions,9
rawang_dsp-eco12,hold_slack_ns,0.005381
rawang_dsp-eco12,max_delays_ns,1.111
rawang_dsp-eco12,period_ns,1.111
rawang_dsp-eco12,power_mw,110.577
rawang_dsp-eco12,setup_slack_ns,0.030957
rawang_dsp-eco12,synth_cells,37007
rawang_dsp-eco12,timed_endpoints,42538
rawang_dsp-eco12,wire_length_um,1.1494e+06
rawang_dsp_g1000,bench_simd_ops_per_cycle,0.9697
rawang_dsp_g1000,cell_area_um2,7842.84
rawang_dsp_g1000,core_area_um2,63078.9
rawang_dsp_g1000,die_area_um2,64297.8
rawang_dsp_g1000,excepted_endpoints,730
rawang_dsp_g1000,exceptions,9
rawang_dsp_g1000,hold_slack_ns,0.008832
rawang_dsp_g1000,max_delays_ns,1
rawang_dsp_g1000,period_ns,1
rawang_dsp_g1000,power_mw,117.5
rawang_dsp_g1000,setup_slack_ns,0.028749
rawang_dsp_g1000,synth_cells,39972
rawang_dsp_g1000,timed_endpoints,42550
rawang_dsp_g1000,wire_length_um,1.15523e+06
rawang_dsp_g900,bench_simd_ops_per_cycle,0.9697
rawang_dsp_g900,cell_area_um2,7453.76
rawang_dsp_g900,core_area_um2,63078.9
rawang_dsp_g900,die_area_um2,64297.8
rawang_dsp_g900,excepted_endpoints,730
rawang_dsp_g900,exceptions,9
rawang_dsp_g900,hold_slack_ns,0.00783
rawang_dsp_g900,max_delays_ns,1.111
rawang_dsp_g900,period_ns,1.111
rawang_dsp_g900,power_mw,110.62
rawang_dsp_g900,setup_slack_ns,0.053939
rawang_dsp_g900,synth_cells,37139
rawang_dsp_g900,timed_endpoints,42550
rawang_dsp_g900,wire_length_um,1.1294e+06
