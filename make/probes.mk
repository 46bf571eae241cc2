# Probes of pix_in_ready after reset and after the drain, and of coefficient packets cut by reset
# They run on this RTL (two lanes) and on release 3.0's one-lane copy, outside CI.
PROBE_WORK ?= build/probes/ready
PROBE_ONE_LANE ?= build/alf_4k/src

.PHONY: probe-ready

probe-ready: 4k-src
	PROBE_SIM="$(probe_sim)" python3 tb/probes/probe_ready.py --work $(PROBE_WORK) \
	  --copy two_lanes=.:2 --copy one_lane=$(PROBE_ONE_LANE):1
