# Poppy command line for the testbench

BENCH_SIMULATOR_NAME := poppy
POPPY ?= poppy

# bench_simulator_run FILE_LIST TOP SEED PLUSARGS
bench_simulator_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)
