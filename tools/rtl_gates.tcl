set_thread_count $::env(THREADS)
read_liberty $::env(GATES_LIBS)
read_rtl -top $::env(GATES_TOP) $::env(GATES_RTL)

# every register and clock gate as written, and the SRAM model built from registers
set_memory_limit 16384
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical *u_icg]

# generic gates before any gate-level optimisation; the checker reads no word cells on the candidate side
synthesize -dump blast=$::env(GATES_OUT) -stop_after blast
