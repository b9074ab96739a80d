# ----------------------------------------------------------------------
# regs.mk   Unit testbench runs of the register side
# ----------------------------------------------------------------------

ifndef simulate
include tools/bench.mk
endif

BUILD        ?= build
REGS_BUILD   := $(BUILD)/unit/regs
REGS_LIST    := tests/unit/regs/regs.f
REGS_SOURCES := $(shell cat $(REGS_LIST))
REGS_TOP     := jma_regs_tb
REGS_SEEDS   ?= 1 2 3 4
REGS_JOBS    ?= 4

REGS_LOGS := $(foreach seed,$(REGS_SEEDS),$(REGS_BUILD)/verilator/seed$(seed).log) \
             $(foreach seed,$(REGS_SEEDS),$(REGS_BUILD)/sim/seed$(seed).log) \
             $(foreach seed,$(REGS_SEEDS),$(REGS_BUILD)/random/seed$(seed).log)

.PHONY: unit-regs

# A run passes when it prints BENCH PASS and no BENCH FAIL
unit-regs: $(REGS_LOGS)
	@passed=0; failed=0; \
	for log in $^; do \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$log"; grep -m 3 '^ERROR' $$log; fi; \
	done; \
	echo "unit-regs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Verilator, from a random start
# ----------------------------------------------------------------------

$(REGS_BUILD)/verilator/$(REGS_TOP): $(REGS_LIST) $(REGS_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(REGS_JOBS) --top-module $(REGS_TOP) -Mdir $(@D)/obj -o ../$(REGS_TOP) -f $< > $(@D)/build.log 2>&1

$(REGS_BUILD)/verilator/seed%.log: $(REGS_BUILD)/verilator/$(REGS_TOP)
	-$< +seed=$* +verilator+seed+$* +verilator+rand+reset+2 > $@ 2>&1

# ----------------------------------------------------------------------
# Simulator, in four states and from a random start of the register file
# ----------------------------------------------------------------------

$(REGS_BUILD)/sim/seed%.log: $(REGS_LIST) $(REGS_SOURCES)
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(REGS_TOP),$*,+seed=$*,$@)

$(REGS_BUILD)/random/seed%.log: DESIGN := jma_regs
$(REGS_BUILD)/random/seed%.log: $(REGS_LIST) $(REGS_SOURCES)
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate_random,$<,$(REGS_TOP),$*,+seed=$*,$@)
