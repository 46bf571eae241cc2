# Stall test simulator: Poppy at zero delay on one thread, given the file list and then the plusargs
stall_sim = poppy sim -nospecify --threads 1 --top $(BENCH_TOP) -f
