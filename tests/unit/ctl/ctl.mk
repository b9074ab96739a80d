# ----------------------------------------------------------------------
# ctl.mk   Unit test runs of tap capture, scheduler and summary
# ----------------------------------------------------------------------

ifndef simulate
include tools/bench.mk
endif

BUILD       ?= build
CTL_BUILD   := $(BUILD)/unit/ctl
CTL_LIST    := tests/unit/ctl/ctl.f
CTL_SOURCES := $(shell cat $(CTL_LIST))
CTL_PIPES   ?= 1 2 3 4
CTL_TESTS   ?= throughput framing skid credits capture sequence
CTL_JOBS    ?= 4

CTL_TOPS := $(CTL_PIPES) 4_late
CTL_RUNS := $(foreach p,$(CTL_TOPS),$(foreach t,$(CTL_TESTS),$(p).$(t)))
CTL_LOGS := $(foreach r,$(CTL_RUNS),$(CTL_BUILD)/verilator/$(r).log) \
            $(foreach r,$(CTL_RUNS),$(CTL_BUILD)/sim/$(r).log)

.PHONY: unit-ctl

# A run passes when it prints CTL PASS and nothing failed, assertions included
unit-ctl: $(CTL_LOGS)
	@passed=0; failed=0; \
	for log in $^; do \
	  if grep -q '^CTL PASS' $$log && ! grep -qE 'CTL FAIL|ERROR|%Error' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$log"; grep -m 3 -E 'CTL FAIL|ERROR|%Error' $$log; fi; \
	done; \
	echo "unit-ctl: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Verilator, from a random start, SRAM outputs random while unread
# ----------------------------------------------------------------------

$(CTL_BUILD)/verilator/ctl_tb_%: $(CTL_LIST) $(CTL_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(CTL_JOBS) --top-module ctl_tb_$* -Mdir $(@D)/obj$* -o ../ctl_tb_$* -f $< > $(@D)/build$*.log 2>&1

.SECONDARY:
.SECONDEXPANSION:
$(CTL_BUILD)/verilator/%.log: $(CTL_BUILD)/verilator/ctl_tb_$$(basename %)
	-$< +test=$(subst .,,$(suffix $*)) +seed=1 +verilator+seed+1 +verilator+rand+reset+2 > $@ 2>&1

# ----------------------------------------------------------------------
# Simulator, in four states
# ----------------------------------------------------------------------

$(CTL_BUILD)/sim/%.log: $(CTL_LIST) $(CTL_SOURCES)
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,ctl_tb_$(basename $*),1,+test=$(subst .,,$(suffix $*)) +seed=1,$@)
