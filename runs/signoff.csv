name,figure,value
cunene_pca,bench_sample_cycles,256
cunene_pca,cell_area_um2,1.0554e+06
cunene_pca,core_area_um2,6.6035e+06
cunene_pca,die_area_um2,6.6035e+06
cunene_pca,excepted_endpoints,298
cunene_pca,exceptions,15
cunene_pca,hold_slack_ns,0.078001
cunene_pca,ksamples_per_s,519.586
cunene_pca,max_delays_ns,30.518
cunene_pca,period_ns,7.518
cunene_pca,power_mw,183.375
cunene_pca,setup_slack_ns,0.809439
cunene_pca,synth_cells,20071
cunene_pca,timed_endpoints,41421
cunene_pca,wire_length_um,3.52101e+06
pca_channel,bench_sample_cycles,256
pca_channel,cell_area_um2,354550
pca_channel,core_area_um2,1.05255e+06
pca_channel,die_area_um2,1.06151e+06
pca_channel,excepted_endpoints,2536
pca_channel,exceptions,6
pca_channel,hold_slack_ns,0.042057
pca_channel,max_delays_ns,4
pca_channel,period_ns,7.518
pca_channel,power_mw,42.0605
pca_channel,setup_slack_ns,0.392128
pca_channel,synth_cells,16237
pca_channel,timed_endpoints,13849
pca_channel,wire_length_um,1.1173e+06
