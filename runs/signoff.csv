name,figure,value
bsd_slice,bench_beam_width,32
bsd_slice,bench_cycles_per_timestep,51.88
bsd_slice,bench_forced_cycles_per_timestep,65.96
bsd_slice,cell_area_um2,7897.9
bsd_slice,cell_power_mw,13.5116
bsd_slice,core_area_um2,29360.5
bsd_slice,cycles_per_beam,1.62125
bsd_slice,die_area_um2,30814.9
bsd_slice,excepted_endpoints,16016
bsd_slice,exceptions,10
bsd_slice,hold_slack_ns,0.008594
bsd_slice,max_delays_ns,11.25
bsd_slice,period_ns,1.25
bsd_slice,power_mw,91.4339
bsd_slice,setup_slack_ns,0.329164
bsd_slice,synth_cells,44343
bsd_slice,timed_endpoints,35838
bsd_slice,wire_length_um,426849
bsd_slice-timesteps,bench_beam_width,32
bsd_slice-timesteps,bench_cycles_per_timestep,51.88
bsd_slice-timesteps,bench_forced_cycles_per_timestep,65.96
bsd_slice-timesteps,cell_area_um2,7669.78
bsd_slice-timesteps,core_area_um2,29360.5
bsd_slice-timesteps,cycles_per_beam,1.62125
bsd_slice-timesteps,die_area_um2,30814.9
bsd_slice-timesteps,excepted_endpoints,15838
bsd_slice-timesteps,exceptions,10
bsd_slice-timesteps,hold_slack_ns,0.011024
bsd_slice-timesteps,max_delays_ns,11.25
bsd_slice-timesteps,period_ns,1.25
bsd_slice-timesteps,power_mw,94.5696
bsd_slice-timesteps,setup_slack_ns,0.122911
bsd_slice-timesteps,synth_cells,41793
bsd_slice-timesteps,timed_endpoints,35613
bsd_slice-timesteps,wire_length_um,419175
bsd_slice-trial,bench_beam_width,32
bsd_slice-trial,bench_cycles_per_timestep,51.88
bsd_slice-trial,bench_forced_cycles_per_timestep,65.96
bsd_slice-trial,cell_area_um2,7875.07
bsd_slice-trial,cell_power_mw,13.3696
bsd_slice-trial,core_area_um2,29360.5
bsd_slice-trial,cycles_per_beam,1.62125
bsd_slice-trial,die_area_um2,30814.9
bsd_slice-trial,excepted_endpoints,16002
bsd_slice-trial,exceptions,10
bsd_slice-trial,hold_slack_ns,0.009848
bsd_slice-trial,max_delays_ns,11.25
bsd_slice-trial,period_ns,1.25
bsd_slice-trial,power_mw,91.2857
bsd_slice-trial,setup_slack_ns,0.326599
bsd_slice-trial,synth_cells,44328
bsd_slice-trial,timed_endpoints,35827
bsd_slice-trial,wire_length_um,420867
bsd_slice_1g,bench_beam_width,32
bsd_slice_1g,bench_cycles_per_timestep,51.88
bsd_slice_1g,bench_forced_cycles_per_timestep,65.96
bsd_slice_1g,cell_area_um2,7897.9
bsd_slice_1g,cell_power_mw,16.8274
bsd_slice_1g,core_area_um2,29360.5
bsd_slice_1g,cycles_per_beam,1.62125
bsd_slice_1g,die_area_um2,30814.9
bsd_slice_1g,excepted_endpoints,16016
bsd_slice_1g,exceptions,10
bsd_slice_1g,hold_slack_ns,0.008594
bsd_slice_1g,max_delays_ns,11
bsd_slice_1g,period_ns,1
bsd_slice_1g,power_mw,113.811
bsd_slice_1g,setup_slack_ns,0.079164
bsd_slice_1g,synth_cells,44343
bsd_slice_1g,timed_endpoints,35838
bsd_slice_1g,wire_length_um,426849
bsd_slice_1g-trial,bench_beam_width,32
bsd_slice_1g-trial,bench_cycles_per_timestep,51.88
bsd_slice_1g-trial,bench_forced_cycles_per_timestep,65.96
bsd_slice_1g-trial,cell_area_um2,7875.07
bsd_slice_1g-trial,cell_power_mw,16.6492
bsd_slice_1g-trial,core_area_um2,29360.5
bsd_slice_1g-trial,cycles_per_beam,1.62125
bsd_slice_1g-trial,die_area_um2,30814.9
bsd_slice_1g-trial,excepted_endpoints,16002
bsd_slice_1g-trial,exceptions,10
bsd_slice_1g-trial,hold_slack_ns,0.009848
bsd_slice_1g-trial,max_delays_ns,11
bsd_slice_1g-trial,period_ns,1
bsd_slice_1g-trial,power_mw,113.625
bsd_slice_1g-trial,setup_slack_ns,0.076599
bsd_slice_1g-trial,synth_cells,44328
bsd_slice_1g-trial,timed_endpoints,35827
bsd_slice_1g-trial,wire_length_um,420867
bsd_slice_1g_r15,bench_beam_width,32
bsd_slice_1g_r15,bench_cycles_per_timestep,51.88
bsd_slice_1g_r15,bench_forced_cycles_per_timestep,65.96
bsd_slice_1g_r15,cell_area_um2,7875.07
bsd_slice_1g_r15,cell_power_mw,16.6491
bsd_slice_1g_r15,core_area_um2,29360.5
bsd_slice_1g_r15,cycles_per_beam,1.62125
bsd_slice_1g_r15,die_area_um2,30814.9
bsd_slice_1g_r15,excepted_endpoints,16014
bsd_slice_1g_r15,exceptions,10
bsd_slice_1g_r15,hold_slack_ns,0.009848
bsd_slice_1g_r15,max_delays_ns,11
bsd_slice_1g_r15,period_ns,1
bsd_slice_1g_r15,power_mw,113.625
bsd_slice_1g_r15,setup_slack_ns,0.076599
bsd_slice_1g_r15,synth_cells,44262
bsd_slice_1g_r15,timed_endpoints,35835
bsd_slice_1g_r15,wire_length_um,420916
bsd_slice_r15,bench_beam_width,32
bsd_slice_r15,bench_cycles_per_timestep,51.88
bsd_slice_r15,bench_forced_cycles_per_timestep,65.96
bsd_slice_r15,cell_area_um2,7875.07
bsd_slice_r15,cell_power_mw,13.3696
bsd_slice_r15,core_area_um2,29360.5
bsd_slice_r15,cycles_per_beam,1.62125
bsd_slice_r15,die_area_um2,30814.9
bsd_slice_r15,excepted_endpoints,16014
bsd_slice_r15,exceptions,10
bsd_slice_r15,hold_slack_ns,0.009848
bsd_slice_r15,max_delays_ns,11.25
bsd_slice_r15,period_ns,1.25
bsd_slice_r15,power_mw,91.2857
bsd_slice_r15,setup_slack_ns,0.326599
bsd_slice_r15,synth_cells,44262
bsd_slice_r15,timed_endpoints,35835
bsd_slice_r15,wire_length_um,420916
