# OWN CHECKS
# Command lines of the simulator for the scan shift and the four-state reset runs. Each run
# takes one thread, so several can run side by side.
CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1
SCAN_SIM = $(CHECK_SIM) --top scan_shift_tb -nospecify
XSTATE_SIM = $(CHECK_SIM) --top reset_xstate_tb
