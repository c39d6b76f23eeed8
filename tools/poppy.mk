# Poppy command line for the testbench

BENCH_SIMULATOR_NAME := poppy
POPPY ?= poppy

# bench_simulator_run FILE_LIST TOP SEED PLUSARGS
bench_simulator_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# Netlists with the kit's cell models, their specify blocks left out
# gatesim_run FILE_LIST TOP SEED THREADS PLUSARGS
gatesim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(4) -nospecify $(GATESIM_STEADY) $(5)

# Steady scheduling of the threads, which keeps long pattern runs from slowing down
gatesim_steady_option := --repeat

# Every flop and latch of the kit's cell models (their sequential tables) started at 0 or 1 rather than unknown; the
# variables of the testbench and of the memory models keep their own start
# gatesim_initial_option VALUE
gatesim_initial_option = -initreg $(1)
