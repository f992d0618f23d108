# Simulator command line of the workload's activity, included by flow/power.mk

# poppy runs the testbench on the RTL in four states and writes the activity of every bit below the design's
# instance as SAIF. Unpacked arrays (the zone table, the descriptor FIFO's entries) are left out of it unless
# +vcd_arrays is given.
WORKLOAD_SIMULATION = $(SIMULATOR) sim -f $(1) --top $(POWER_BENCH_TOP) --threads 4 +vcd_arrays \
    --activity $(2) --activity-scope $(POWER_BENCH_TOP).dut $(POWER_PLUSARGS)
