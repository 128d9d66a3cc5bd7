# Power activity runs

# Simulate the routed netlist with the phase harness
# The seed is fixed, so that every window run replays the phase run exactly. Counting activity makes a run of the
# workload take minutes rather than seconds, and four threads shorten one run by only a quarter, so the window runs
# take one thread each and run THREADS at a time.
POWER_SIM_THREADS := 1
POWER_SIM_JOBS = $(THREADS)
POWER_SIM = $(SIM) -nospecify --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) --seed 1 --top rouen_che_tb \
	--top power_phases $(addprefix -v ,$(SIM_MODELS))

# Count activity in one window
# scripts/power_windows.py fills in {saif}, {status}, {from_ps} and {to_ps}. The simulator counts the events after
# --activity-from up to and including those at the time where -timeout ends the run. A run that reaches -timeout
# exits with status 1 and writes POWER_SIM_TIMEOUT into its status file, so that line, not the exit status, tells that
# the run reached the window's end. A window that ends with the bench's own $finish takes POWER_SIM_FROM alone.
POWER_SIM_FROM = --activity {saif} --activity-scope rouen_che_tb.dut --activity-from {from_ps} --status {status} \
	--status-ended
POWER_SIM_TO = -timeout {to_ps}
POWER_SIM_TIMEOUT = timeout {to_ps}
