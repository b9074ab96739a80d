# ----------------------------------------------------------------------
# bench.mk   Simulator command lines of the testbench
# ----------------------------------------------------------------------

BENCH_CACHE ?= $(BUILD)/bench/cache

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS,LOG): compile and run at once, in four states
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 --cache $(BENCH_CACHE) $(4) > $(5) 2>&1

# $(call simulate_random,FILE_LIST,TOP,SEED,PLUSARGS,LOG): two states, the block's registers
# starting from values drawn with SEED
simulate_random = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 --cache $(BENCH_CACHE) \
                  --two-state=random:$(3) --two-state-module $(DESIGN) $(4) > $(5) 2>&1

# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS,LOG): a netlist or the RTL in four states
# from unknown, without the cells' delays and timing checks, on NETSIM_THREADS threads
simulate_netlist = poppy sim -f $(1) --top $(2) --seed 1 --threads $(NETSIM_THREADS) --cache $(NETSIM_CACHE) \
                   -nospecify $(3) > $(4) 2>&1
