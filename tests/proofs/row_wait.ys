read_slang rtl/queue_memory.sv rtl/release_engine.sv tests/proofs/row_wait_wrapper.sv --top proof_top
prep -top proof_top
memory_map
opt -fast
flatten
opt_clean
sat -tempinduct -prove bad 0 -set-init-zero -maxsteps 12 -verify
