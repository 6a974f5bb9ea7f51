name,figure,value
cerknica_dsc,bench_hr_mpix_per_s,2295
cerknica_dsc,bench_lr_mpix_per_s,1147
cerknica_dsc,bench_rate_change_ns,16.56
cerknica_dsc,cell_area_um2,16930.8
cerknica_dsc,core_area_um2,67957.3
cerknica_dsc,die_area_um2,70260.2
cerknica_dsc,excepted_endpoints,5918
cerknica_dsc,exceptions,40
cerknica_dsc,hold_slack_ns,0.009579
cerknica_dsc,logic_power_mw,24.7677
cerknica_dsc,max_delays_ns,18.75
cerknica_dsc,period_ns,1.25
cerknica_dsc,power_mw,66.1189
cerknica_dsc,setup_slack_ns,0.108567
cerknica_dsc,synth_cells,80005
cerknica_dsc,timed_endpoints,145094
cerknica_dsc,wire_length_um,1.21387e+06
