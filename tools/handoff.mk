# RATE CHANGE ON THE NETLIST
# The testbench on the routed netlist in the four-state simulator, without cell delays. One
# thread simulates, two build.
RATE_SIM = $(POPPY) sim --top cerknica_dsc_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1 -nospecify
