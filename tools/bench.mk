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
