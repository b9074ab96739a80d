# ----------------------------------------------------------------------
# bench.mk   Testbench runs, run times and pipeline-count runs
# ----------------------------------------------------------------------

include tools/bench.mk

DESIGN       ?= pennar_jma
DESIGN_JSON  ?= design.json
BENCH_BUILD  := $(BUILD)/bench
BENCH_TOP    := jma_tb
BENCH_FILES  := tb/jma_tb_pkg.sv tb/jma_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_BUDGET := 40
BENCH_JOBS   ?= 4

# Sources, runs and clock period as the sign-off configuration states them
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
RTL_FILES    := $(call design_field," ".join(d["files"]))
CLOCK_NS     := $(call design_field,d["clocks"][0]["period_ns"])

$(BENCH_BUILD)/runs.mk: $(DESIGN_JSON)
	mkdir -p $(@D)
	python3 -c 'import json; runs = json.load(open("$<"))["bench"]["plusargs"]; \
	  [print(f"BENCH_ARGS_{i} := {a}") for i, a in enumerate(runs)]; \
	  print("BENCH_INDICES :=", *range(len(runs)))' > $@

-include $(BENCH_BUILD)/runs.mk

$(BENCH_BUILD)/files.f: $(DESIGN_JSON) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(@D)
	printf '%s\n' $(filter %_pkg.sv,$(BENCH_FILES)) $(RTL_FILES) $(BENCH_MODELS) $(filter-out %_pkg.sv,$(BENCH_FILES)) > $@

# ----------------------------------------------------------------------
# Every run in the simulator
# ----------------------------------------------------------------------

.PHONY: bench bench-random bench-times bench-pipes

BENCH_LOGS        := $(foreach i,$(BENCH_INDICES),$(BENCH_BUILD)/sim/run$(i).log)
BENCH_RANDOM_LOGS := $(foreach i,$(BENCH_INDICES),$(BENCH_BUILD)/random/run$(i).log)

$(BENCH_BUILD)/sim/run%.log: $(BENCH_BUILD)/files.f $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(BENCH_TOP),$*,$(BENCH_ARGS_$*) +period_ns=$(CLOCK_NS),$@)

$(BENCH_BUILD)/random/run%.log: $(BENCH_BUILD)/files.f $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate_random,$<,$(BENCH_TOP),$(shell expr $* + 101),$(BENCH_ARGS_$*) +period_ns=$(CLOCK_NS),$@)

# A run passes when its last bench line is BENCH PASS and nothing failed, assertions included
BENCH_ERRORS := BENCH FAIL|ERROR|%Error|[Aa]ssertion failed

define bench_verdict
	@passed=0; failed=0; \
	for log in $(1); do \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE '$(BENCH_ERRORS)' $$log; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$log"; grep -m 3 -E '$(BENCH_ERRORS)' $$log; fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_LOGS)
	$(call bench_verdict,$^)

bench-random: $(BENCH_RANDOM_LOGS)
	$(call bench_verdict,$^)

# ----------------------------------------------------------------------
# Run times in Verilator, as sign-off builds the bench
# ----------------------------------------------------------------------

VERILATOR_DIR := $(BENCH_BUILD)/verilator

$(VERILATOR_DIR)/$(BENCH_TOP): $(BENCH_BUILD)/files.f $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(@D)/obj -o ../$(BENCH_TOP) -f $< > $(@D)/build.log 2>&1

bench-times: $(VERILATOR_DIR)/$(BENCH_TOP)
	@total=0; failed=0; \
	$(foreach i,$(BENCH_INDICES), \
	  start=$$(date +%s.%N); \
	  $< +verilator+rand+reset+2 +verilator+seed+$(shell expr $(i) + 1) $(BENCH_ARGS_$(i)) +period_ns=$(CLOCK_NS) \
	    > $(VERILATOR_DIR)/run$(i).log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -qx 'BENCH PASS' $(VERILATOR_DIR)/run$(i).log && \
	    ! grep -qE '$(BENCH_ERRORS)' $(VERILATOR_DIR)/run$(i).log && echo pass || echo FAIL); \
	  [ $$verdict = pass ] || failed=$$((failed + 1)); \
	  printf '%-40s %6.2f s  %s\n' "$(BENCH_ARGS_$(i))" $$seconds $$verdict;) \
	printf '%-40s %6.2f s  (budget %d s)\n' total $$total $(BENCH_BUDGET); \
	[ $$failed -eq 0 ] && [ $$(echo "$$total < $(BENCH_BUDGET)" | bc) -eq 1 ]

# ----------------------------------------------------------------------
# Workload at 1, 2 and 3 pipelines
# ----------------------------------------------------------------------

# The bench never overrides the parameter, so each count runs on a copy of the top with its default changed
PIPES_EXPECTED_1 := 256
PIPES_EXPECTED_2 := 128
PIPES_EXPECTED_3 := 96

$(BENCH_BUILD)/pipes%/files.f: $(BENCH_BUILD)/files.f rtl/$(DESIGN).sv
	mkdir -p $(@D)
	sed -E 's/(parameter[[:space:]]+(int[[:space:]]+)?FFT_PIPES[[:space:]]*=[[:space:]]*)4\b/\1$*/' \
	  rtl/$(DESIGN).sv > $(@D)/$(DESIGN).sv
	! cmp -s rtl/$(DESIGN).sv $(@D)/$(DESIGN).sv
	sed 's|^rtl/$(DESIGN).sv$$|$(@D)/$(DESIGN).sv|' $< > $@

$(BENCH_BUILD)/pipes%/workload.log: $(BENCH_BUILD)/pipes%/files.f $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_CACHE)
	-$(call simulate,$<,$(BENCH_TOP),$*,+test=workload +pipes=$* +period_ns=$(CLOCK_NS),$@)

bench-pipes: $(foreach p,1 2 3,$(BENCH_BUILD)/pipes$(p)/workload.log)
	@passed=0; failed=0; \
	for p in 1 2 3; do \
	  log=$(BENCH_BUILD)/pipes$$p/workload.log; \
	  want=$$(case $$p in 1) echo $(PIPES_EXPECTED_1);; 2) echo $(PIPES_EXPECTED_2);; *) echo $(PIPES_EXPECTED_3);; esac); \
	  got=$$(sed -n 's/^FIGURE snapshot_cycles //p' $$log); \
	  echo "FFT_PIPES = $$p: $${got:-none} cycles per snapshot, specified $$want"; \
	  if [ "$$got" = "$$want" ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -qE '$(BENCH_ERRORS)' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); grep -m 3 -E '$(BENCH_ERRORS)' $$log; fi; \
	done; \
	echo "bench-pipes: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Vectors against the model
# ----------------------------------------------------------------------

.PHONY: bench-vectors
bench-vectors:
	mkdir -p $(BENCH_BUILD)/vectors
	python3 model/gen_bench_cases.py --out $(BENCH_BUILD)/vectors > $(BENCH_BUILD)/vectors/cases.txt
	@for name in bench_cases bench_beats bench_words; do \
	  cmp -s $(BENCH_BUILD)/vectors/$$name.hex tests/cases/$$name.hex || \
	    { echo "tests/cases/$$name.hex differs from the model; run model/gen_bench_cases.py"; exit 1; }; \
	done
	@echo "bench vectors match the model"
