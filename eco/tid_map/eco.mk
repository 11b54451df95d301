# The added run sends every access category straight after a core reset, and fails on the frozen RTL
ECO_BENCH_ADDED := +test=reset_map
ECO_BENCH_SHOWN := +test=reset_map
ECO_CONFIG := signoff/knutsford_qm_tid_map_eco.toml
