name,figure,value
bolsena_dcr,bench_fit_load_cycles,12195
bolsena_dcr,bench_output_interval_cycles,16
bolsena_dcr,cell_area_um2,1.04279e+06
bolsena_dcr,core_area_um2,5.46113e+06
bolsena_dcr,die_area_um2,5.56171e+06
bolsena_dcr,excepted_endpoints,140
bolsena_dcr,exceptions,12
bolsena_dcr,hold_slack_ns,-0.389023
bolsena_dcr,max_delays_ns,12
bolsena_dcr,period_ns,12
bolsena_dcr,power_mw,155.027
bolsena_dcr,setup_slack_ns,-0.340028
bolsena_dcr,synth_cells,86282
bolsena_dcr,timed_endpoints,72309
bolsena_dcr,wire_length_um,5.82256e+06
