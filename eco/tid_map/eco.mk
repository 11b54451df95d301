# The reset_core run sends every access category straight after a core reset, and fails on the frozen RTL
ECO_BENCH_SHOWN := +test=reset_core
ECO_CONFIG := signoff/knutsford_qm_tid_map_eco.toml
