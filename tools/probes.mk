# Probe simulator: Poppy at zero delay on one thread, given the file list and then the plusargs
probe_sim = poppy sim -nospecify --threads 1 --top alf_probe_tb -f
