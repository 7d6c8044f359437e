name,figure,value
bolsena_dcr,bench_fit_load_cycles,12195
bolsena_dcr,bench_output_interval_cycles,16
bolsena_dcr,cell_area_um2,1.07741e+06
bolsena_dcr,core_area_um2,5.46113e+06
bolsena_dcr,die_area_um2,5.56171e+06
bolsena_dcr,excepted_endpoints,154
bolsena_dcr,exceptions,12
bolsena_dcr,hold_slack_ns,0.036747
bolsena_dcr,max_delays_ns,12
bolsena_dcr,period_ns,12
bolsena_dcr,power_mw,155.666
bolsena_dcr,setup_slack_ns,-0.437441
bolsena_dcr,synth_cells,86133
bolsena_dcr,timed_endpoints,72322
bolsena_dcr,wire_length_um,6.13282e+06
