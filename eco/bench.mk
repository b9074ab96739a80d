# ----------------------------------------------------------------------
# bench.mk   Release 1.1 sources, testbench runs and fault runs
# ----------------------------------------------------------------------

ifndef NETSIM_BUILD
$(error eco/bench.mk needs tb/bench.mk and tb/netsim.mk included before it)
endif

ECO_DIR    ?= $(BUILD)/pennar_jma_eco
ECO_SRC    ?= $(ECO_DIR)/src
ECO_JSON   ?= eco/design.json
NETLIST_10 ?= $(BUILD)/pennar_jma/final.v
NETLIST_11 ?= $(ECO_DIR)/final.v

# eco/design.json names the copy at its default place, which ECO_SRC may move
ECO_JSON_SRC := build/pennar_jma_eco/src
eco_path = $(patsubst $(ECO_JSON_SRC)/%,$(ECO_SRC)/%,$(1))

$(ECO_DIR)/%: BENCH_CACHE  = $(ECO_DIR)/cache
$(ECO_DIR)/%: NETSIM_CACHE = $(ECO_DIR)/netsim_cache

.PHONY: eco-src eco-bench eco-bench-times eco-bench-fault eco-bench-fault-10 eco-bench-fault-11 \
        eco-netlist-fault eco-netlist-fault-10 eco-netlist-fault-11 eco-unit-regs eco-unit-regs-fault

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

ECO_FOLDERS   := rtl tb model tests
ECO_PATCHES   := eco/rtl.patch eco/bench.patch
ECO_ORIGINALS := $(shell find $(ECO_FOLDERS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc')

# The copy is made afresh beside the old one and takes its place only once
# both patches apply cleanly
$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -R $(ECO_FOLDERS) $(ECO_SRC).new
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

eco-src: $(ECO_SRC)/patched.stamp

# ----------------------------------------------------------------------
# Release 1.1 bench on the Release 1.1 RTL
# ----------------------------------------------------------------------

ECO_BENCH := $(ECO_DIR)/bench

$(ECO_BENCH)/runs.mk: $(ECO_JSON)
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$<")); b = d["bench"]; \
	  [print(f"ECO_ARGS_{i} := {a}") for i, a in enumerate(b["plusargs"])]; \
	  print("ECO_INDICES :=", *range(len(b["plusargs"]))); \
	  print("ECO_TOP :=", b["top"]); \
	  print("ECO_CLOCK_NS :=", d["clocks"][0]["period_ns"]); \
	  print("ECO_RTL_NAMED :=", *d["files"]); \
	  print("ECO_TB_NAMED :=", *b["files"])' > $@

-include $(ECO_BENCH)/runs.mk

ECO_RTL      = $(call eco_path,$(ECO_RTL_NAMED))
ECO_TB       = $(call eco_path,$(ECO_TB_NAMED))
ECO_MODELS   = $(addprefix $(ECO_SRC)/,$(wildcard tb/models/*.sv))
ECO_LOGS    := $(foreach i,$(ECO_INDICES),$(ECO_BENCH)/sim/run$(i).log)

$(ECO_BENCH)/files.f: $(ECO_SRC)/patched.stamp $(ECO_BENCH)/runs.mk
	printf '%s\n' $(filter %_pkg.sv,$(ECO_TB)) $(ECO_RTL) $(ECO_MODELS) $(filter-out %_pkg.sv,$(ECO_TB)) > $@

$(ECO_BENCH)/sim/run%.log: $(ECO_BENCH)/files.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(ECO_TOP),$*,$(ECO_ARGS_$*) +period_ns=$(ECO_CLOCK_NS),$@)

eco-bench: $(ECO_LOGS)
	@test -n "$^" || { echo "eco-bench: no runs in $(ECO_JSON)"; exit 1; }
	$(call bench_verdict,$^)

# Built as sign-off builds the bench, and held to the same budget as the 1.0 runs
ECO_VERILATOR := $(ECO_BENCH)/verilator

$(ECO_VERILATOR)/$(ECO_TOP): $(ECO_BENCH)/files.f
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(BENCH_JOBS) --top-module $(ECO_TOP) -Mdir $(@D)/obj -o ../$(ECO_TOP) -f $< > $(@D)/build.log 2>&1

eco-bench-times: $(ECO_VERILATOR)/$(ECO_TOP)
	@total=0; failed=0; \
	$(foreach i,$(ECO_INDICES), \
	  start=$$(date +%s.%N); \
	  $< +verilator+rand+reset+2 +verilator+seed+$(shell expr $(i) + 1) $(ECO_ARGS_$(i)) +period_ns=$(ECO_CLOCK_NS) \
	    > $(ECO_VERILATOR)/run$(i).log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -qx 'BENCH PASS' $(ECO_VERILATOR)/run$(i).log && \
	    ! grep -qE '$(BENCH_ERRORS)' $(ECO_VERILATOR)/run$(i).log && echo pass || echo FAIL); \
	  [ $$verdict = pass ] || failed=$$((failed + 1)); \
	  printf '%-40s %6.2f s  %s\n' "$(ECO_ARGS_$(i))" $$seconds $$verdict;) \
	printf '%-40s %6.2f s  (budget %d s)\n' total $$total $(BENCH_BUDGET); \
	[ $$failed -eq 0 ] && [ $$(echo "$$total < $(BENCH_BUDGET)" | bc) -eq 1 ]

# ----------------------------------------------------------------------
# Fault runs: each release's bench on the other release
# ----------------------------------------------------------------------

# Tests of the 1.1 bench that the 1.0 design must fail, with the message
# of every check that must fail; no other check may fail
ECO_NEW_TESTS      := flag_count id_reset
ECO_FAULT_SEED     ?= 12
ECO_FAULT_ARGS     := +max_errors=1000 +stop_after=100000000
ECO_EXPECT_flag_count := COUNT_FLAGGED after summaries with framing flags and no alarm
ECO_EXPECT_id_reset   := ID after both resets;ID after rst_n alone;ID after reg_rst_n alone;ID after both resets with reg_rst_n released last

# The 1.0 bench on the 1.1 design must fail, and only on ID or COUNT_FLAGGED
ECO_OLD_CHECKS := ID |COUNT_FLAGGED|register 00[0a] reads

# $(call eco_fails_as_expected,LOG,MESSAGES): the run failed on each of the
# ;-separated messages and on nothing else
define eco_fails_as_expected
	@log=$(1); messages='$(2)'; \
	grep -q '^BENCH FAIL with' $$log || { echo "$$log: the run did not fail"; exit 1; }; \
	! grep -m 3 -E '%Error|[Aa]ssertion failed' $$log || { echo "$$log: the simulator reported an error"; exit 1; }; \
	IFS=';'; for message in $$messages; do \
	  grep -q "^BENCH FAIL cycle [0-9]* ([^)]*): $$message:" $$log || \
	    { echo "$$log: no failure of the check '$$message'"; exit 1; }; \
	  printf '  %-60s fails\n' "$$message"; \
	done; \
	unset IFS; \
	alternatives=$$(echo "$$messages" | tr ';' '|'); \
	! grep '^BENCH FAIL cycle' $$log | grep -vE "\): ($$alternatives):" || \
	  { echo "$$log: checks failed that must pass"; exit 1; }; \
	printed=$$(grep -c '^BENCH FAIL cycle' $$log); \
	counted=$$(sed -n 's/^BENCH FAIL with \([0-9]*\) errors$$/\1/p' $$log); \
	[ "$$printed" = "$$counted" ] || { echo "$$log: $$counted failures, $$printed printed"; exit 1; }
endef

# $(call eco_new_test_verdict,TEST,DESIGN,FOLDER)
define eco_new_test_verdict
	@echo "1.1 bench, +test=$(1), on the $(2):"
	$(call eco_fails_as_expected,$(3)/$(1).log,$(ECO_EXPECT_$(1)))

endef

ECO_FAULTS := $(ECO_DIR)/faults

# 1.1 bench, 1.0 RTL
$(ECO_FAULTS)/rtl10/files.f: $(ECO_SRC)/patched.stamp $(ECO_BENCH)/runs.mk $(RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(filter %_pkg.sv,$(ECO_TB)) $(RTL_FILES) $(BENCH_MODELS) $(filter-out %_pkg.sv,$(ECO_TB)) > $@

$(ECO_FAULTS)/rtl10/%.log: $(ECO_FAULTS)/rtl10/files.f
	mkdir -p $(BENCH_CACHE)
	-$(call simulate,$<,$(ECO_TOP),$(ECO_FAULT_SEED),+test=$* +seed=$(ECO_FAULT_SEED) $(ECO_FAULT_ARGS) +period_ns=$(ECO_CLOCK_NS),$@)

eco-bench-fault-10: $(foreach test,$(ECO_NEW_TESTS),$(ECO_FAULTS)/rtl10/$(test).log)
	$(foreach test,$(ECO_NEW_TESTS),$(call eco_new_test_verdict,$(test),1.0 RTL,$(ECO_FAULTS)/rtl10))

# 1.0 bench, 1.1 RTL: every run of design.json
$(ECO_FAULTS)/rtl11/files.f: $(ECO_SRC)/patched.stamp $(ECO_BENCH)/runs.mk $(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(filter %_pkg.sv,$(BENCH_FILES)) $(ECO_RTL) $(BENCH_MODELS) $(filter-out %_pkg.sv,$(BENCH_FILES)) > $@

$(ECO_FAULTS)/rtl11/run%.log: $(ECO_FAULTS)/rtl11/files.f
	mkdir -p $(BENCH_CACHE)
	-$(call simulate,$<,$(BENCH_TOP),$*,$(BENCH_ARGS_$*) $(ECO_FAULT_ARGS) +period_ns=$(CLOCK_NS),$@)

eco-bench-fault-11: $(foreach i,$(BENCH_INDICES),$(ECO_FAULTS)/rtl11/run$(i).log)
	@test -n "$^" || { echo "eco-bench-fault-11: no runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; \
	for log in $^; do \
	  grep -q '^BENCH' $$log || { echo "$$log: the run ended without a verdict"; exit 1; }; \
	  count=$$(grep -c '^BENCH FAIL cycle' $$log); \
	  printf '  %-34s %3d failed checks  %s\n' "$$(sed -n 's/^NOTE test \([^ ]*\) seed \([0-9]*\) .*/\1 seed \2/p' $$log)" \
	    $$count "$$(grep -m 1 '^BENCH FAIL cycle' $$log | sed 's/^BENCH FAIL cycle [0-9]* ([^)]*): //' | cut -c 1-60)"; \
	  [ $$count -eq 0 ] || failed=$$((failed + 1)); \
	  ! grep '^BENCH FAIL cycle' $$log | grep -vE '$(ECO_OLD_CHECKS)' || \
	    { echo "$$log: a check failed that neither release change explains"; exit 1; }; \
	done; \
	echo "1.0 bench on the 1.1 RTL: $$failed of $(words $^) runs failed"; \
	[ $$failed -gt 0 ]

eco-bench-fault: eco-bench-fault-10 eco-bench-fault-11
	@echo "eco-bench-fault: the 1.1 bench failed on the 1.0 RTL in its new checks alone, and the 1.0 bench failed on the 1.1 RTL, as they must"

# ----------------------------------------------------------------------
# Fault runs on the netlists
# ----------------------------------------------------------------------

# $(call eco_netlist,NETLIST,RELEASE): stops where the netlist has not been built
define eco_netlist
	@test -s $(1) || { echo "$@: no Release $(2) netlist at $(1)"; exit 1; }
endef

# The same new tests as on the RTL, on the 1.0 netlist
$(ECO_FAULTS)/net10/files.f: $(NETSIM_BUILD)/cells.v $(ECO_SRC)/patched.stamp $(ECO_BENCH)/runs.mk $(wildcard $(NETLIST_10))
	$(call eco_netlist,$(NETLIST_10),1.0)
	mkdir -p $(@D)
	printf '%s\n' $< $(NETSIM_SRAMS) $(NETLIST_10) $(filter %_pkg.sv,$(ECO_TB)) $(filter-out %_pkg.sv,$(ECO_TB)) > $@

$(ECO_FAULTS)/net10/%.log: $(ECO_FAULTS)/net10/files.f
	-$(call simulate_netlist,$<,$(ECO_TOP),+test=$* +seed=$(ECO_FAULT_SEED) $(ECO_FAULT_ARGS) +period_ns=$(ECO_CLOCK_NS),$@)

eco-netlist-fault-10: $(foreach test,$(ECO_NEW_TESTS),$(ECO_FAULTS)/net10/$(test).log)
	$(foreach test,$(ECO_NEW_TESTS),$(call eco_new_test_verdict,$(test),1.0 netlist,$(ECO_FAULTS)/net10))

# One short 1.0 run on the 1.1 netlist: the workload reads ID first and
# stops at the first failure
ECO_OLD_SHORT_RUN    := +test=workload +max_errors=1 +watchdog_us=40
ECO_OLD_SHORT_EXPECT := ID with the pipeline count

$(ECO_FAULTS)/net11/files.f: $(NETSIM_BUILD)/cells.v $(BENCH_FILES) $(wildcard $(NETLIST_11))
	$(call eco_netlist,$(NETLIST_11),1.1)
	mkdir -p $(@D)
	printf '%s\n' $< $(NETSIM_SRAMS) $(NETLIST_11) $(filter %_pkg.sv,$(BENCH_FILES)) $(filter-out %_pkg.sv,$(BENCH_FILES)) > $@

$(ECO_FAULTS)/net11/workload.log: $(ECO_FAULTS)/net11/files.f
	-$(call simulate_netlist,$<,$(BENCH_TOP),$(ECO_OLD_SHORT_RUN) +period_ns=$(CLOCK_NS),$@)

eco-netlist-fault-11: $(ECO_FAULTS)/net11/workload.log
	@echo "1.0 bench, $(ECO_OLD_SHORT_RUN), on the 1.1 netlist:"
	$(call eco_fails_as_expected,$<,$(ECO_OLD_SHORT_EXPECT))

eco-netlist-fault: eco-netlist-fault-10 eco-netlist-fault-11
	@echo "eco-netlist-fault: the 1.1 bench failed on the 1.0 netlist in its new checks alone, and the 1.0 bench failed on the 1.1 netlist, as they must"

# ----------------------------------------------------------------------
# Register unit bench of the copy
# ----------------------------------------------------------------------

ECO_REGS       := $(ECO_DIR)/unit_regs
ECO_REGS_TOP   := jma_regs_tb
ECO_REGS_SEEDS ?= 1 2 3 4
ECO_REGS_LOGS  := $(foreach seed,$(ECO_REGS_SEEDS),$(ECO_REGS)/verilator/seed$(seed).log) \
                  $(foreach seed,$(ECO_REGS_SEEDS),$(ECO_REGS)/sim/seed$(seed).log) \
                  $(foreach seed,$(ECO_REGS_SEEDS),$(ECO_REGS)/random/seed$(seed).log)

$(ECO_REGS)/regs.f: $(ECO_SRC)/patched.stamp
	mkdir -p $(@D)
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tests/unit/regs/regs.f > $@

$(ECO_REGS)/verilator/$(ECO_REGS_TOP): $(ECO_REGS)/regs.f
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(BENCH_JOBS) --top-module $(ECO_REGS_TOP) -Mdir $(@D)/obj -o ../$(ECO_REGS_TOP) -f $< > $(@D)/build.log 2>&1

$(ECO_REGS)/verilator/seed%.log: $(ECO_REGS)/verilator/$(ECO_REGS_TOP)
	-$< +seed=$* +verilator+seed+$* +verilator+rand+reset+2 > $@ 2>&1

$(ECO_REGS)/sim/seed%.log: $(ECO_REGS)/regs.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(ECO_REGS_TOP),$*,+seed=$*,$@)

$(ECO_REGS)/random/seed%.log: DESIGN := jma_regs
$(ECO_REGS)/random/seed%.log: $(ECO_REGS)/regs.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate_random,$<,$(ECO_REGS_TOP),$*,+seed=$*,$@)

eco-unit-regs: $(ECO_REGS_LOGS)
	@passed=0; failed=0; \
	for log in $^; do \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$log"; grep -m 3 '^ERROR' $$log; fi; \
	done; \
	echo "eco-unit-regs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The patched unit bench on the 1.0 register file must fail on ID and
# COUNT_FLAGGED, and on nothing else
$(ECO_REGS)/fault/regs.f: $(ECO_SRC)/patched.stamp tests/unit/regs/regs.f
	mkdir -p $(@D)
	sed 's|^tests/unit/regs/|$(ECO_SRC)/tests/unit/regs/|' tests/unit/regs/regs.f > $@

$(ECO_REGS)/fault/seed1.log: $(ECO_REGS)/fault/regs.f $(REGS_SOURCES)
	mkdir -p $(BENCH_CACHE)
	-$(call simulate,$<,$(ECO_REGS_TOP),1,+seed=1,$@)

eco-unit-regs-fault: $(ECO_REGS)/fault/seed1.log
	@grep -q '^BENCH FAIL' $< || { echo "$<: the unit bench passed on the 1.0 register file"; exit 1; }
	@grep -q '^ERROR [0-9]* ps: ID' $< || { echo "$<: no ID check failed"; exit 1; }
	@grep -q '^ERROR [0-9]* ps: COUNT_FLAGGED' $< || { echo "$<: no COUNT_FLAGGED check failed"; exit 1; }
	@! grep '^ERROR' $< | grep -vE '^ERROR [0-9]* ps: (ID|COUNT_FLAGGED)' || { echo "$<: other checks failed"; exit 1; }
	@grep -c '^ERROR' $< | xargs printf '  %s failed checks, each on ID or COUNT_FLAGGED\n'
	@echo "eco-unit-regs-fault: the 1.1 unit bench failed on the 1.0 register file, as it must"
