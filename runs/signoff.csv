name,figure,value
modra_dbf,bench_ctu_cycles,834
modra_dbf,bench_full_load_from_ns,13463
modra_dbf,bench_full_load_to_ns,29464
modra_dbf,bench_idle_from_ns,158
modra_dbf,bench_idle_to_ns,10158
modra_dbf,bench_quarter_from_ns,51
modra_dbf,bench_quarter_to_ns,64052
modra_dbf,bench_tall_ctu_cycles,543
modra_dbf,bench_tall_tile_latency,28
modra_dbf,bench_tile_latency,28
modra_dbf,bench_wide_ctu_cycles,663
modra_dbf,bench_wide_tile_latency,28
modra_dbf,synth_cells,162029
