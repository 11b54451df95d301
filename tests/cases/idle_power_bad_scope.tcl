# The dump is read one level above the block, so that only the nets of its ports find their signals.
set dump_scope TOP/knutsford_qm_tb
