# ----------------------------------------------------------------------
# bench.mk   Release 1.1.1 and 1.2.1 testbench runs and fault runs
# ----------------------------------------------------------------------

ifndef ECO_SRC
$(error erratum/bench.mk needs eco/bench.mk included before it)
endif

ERRATUM_DIR          ?= $(BUILD)/pennar_jma_erratum
ERRATUM_SRC          ?= $(ERRATUM_DIR)/src
ERRATUM_JSON         ?= erratum/design.json
NETLIST_111          ?= $(BUILD)/pennar_jma_1_1_1/final.v
NETLIST_121          ?= $(BUILD)/pennar_jma_1_2_1/final.v
ERRATUM_RESET_CYCLES ?= 32
ERRATUM_SEEDS        ?= $(shell seq 1 20)
ERRATUM_NET_THREADS  ?= 2

# erratum/design.json names both copies at their default places
ERRATUM_JSON_SRC := build/pennar_jma_erratum/src
erratum_path = $(patsubst $(ERRATUM_JSON_SRC)/%,$(ERRATUM_SRC)/%,$(call eco_path,$(1)))

$(ERRATUM_DIR)/%: BENCH_CACHE    = $(ERRATUM_DIR)/cache
$(ERRATUM_DIR)/%: NETSIM_CACHE   = $(ERRATUM_DIR)/netsim_cache
$(ERRATUM_DIR)/%: NETSIM_THREADS = $(ERRATUM_NET_THREADS)

.PHONY: erratum-src erratum-bench erratum-bench-times erratum-resets erratum-resets-111 erratum-resets-121 \
        erratum-resets-netlists erratum-bench-fault erratum-inputs

# $(call erratum_write,FILE,LINES): rewritten only when the lines change
define erratum_write
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Always out of date, so that the lists and stamps below are rewritten
# whenever their content changes
erratum-inputs:

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

ERRATUM_PATCHES := $(ECO_PATCHES) erratum/bench.patch

$(ERRATUM_DIR)/sources.sha256: $(ERRATUM_PATCHES) $(ECO_ORIGINALS) erratum-inputs
	@mkdir -p $(@D)
	@sha256sum $(ERRATUM_PATCHES) $(ECO_ORIGINALS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The new copy replaces the old one only once every patch applies
$(ERRATUM_SRC)/patched.stamp: $(ERRATUM_DIR)/sources.sha256
	rm -rf $(ERRATUM_SRC).new
	mkdir -p $(ERRATUM_SRC).new
	cp -R $(ECO_FOLDERS) $(ERRATUM_SRC).new
	for file in $(ERRATUM_PATCHES); do \
	  patch -d $(ERRATUM_SRC).new -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	rm -rf $(ERRATUM_SRC)
	mv $(ERRATUM_SRC).new $(ERRATUM_SRC)
	cp $< $@

erratum-src: $(ERRATUM_SRC)/patched.stamp

# ----------------------------------------------------------------------
# Mended bench on the Release 1.1 RTL
# ----------------------------------------------------------------------

ERRATUM_BENCH := $(ERRATUM_DIR)/bench

$(ERRATUM_BENCH)/runs.mk: $(ERRATUM_JSON)
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$<")); b = d["bench"]; \
	  [print(f"ERRATUM_ARGS_{i} := {a}") for i, a in enumerate(b["plusargs"])]; \
	  print("ERRATUM_INDICES :=", *range(len(b["plusargs"]))); \
	  print("ERRATUM_TOP :=", b["top"]); \
	  print("ERRATUM_CLOCK_NS :=", d["clocks"][0]["period_ns"]); \
	  print("ERRATUM_RTL_NAMED :=", *d["files"]); \
	  print("ERRATUM_TB_NAMED :=", *b["files"])' > $@

-include $(ERRATUM_BENCH)/runs.mk

ERRATUM_RTL     = $(call erratum_path,$(ERRATUM_RTL_NAMED))
ERRATUM_TB      = $(call erratum_path,$(ERRATUM_TB_NAMED))
ERRATUM_MODELS  = $(addprefix $(ERRATUM_SRC)/,$(wildcard tb/models/*.sv))
ERRATUM_LOGS   := $(foreach i,$(ERRATUM_INDICES),$(ERRATUM_BENCH)/sim/run$(i).log)

$(ERRATUM_BENCH)/files.f: $(ERRATUM_SRC)/patched.stamp $(ECO_SRC)/patched.stamp $(ERRATUM_BENCH)/runs.mk
	printf '%s\n' $(filter %_pkg.sv,$(ERRATUM_TB)) $(ERRATUM_RTL) $(ERRATUM_MODELS) $(filter-out %_pkg.sv,$(ERRATUM_TB)) > $@

$(ERRATUM_BENCH)/sim/run%.log: $(ERRATUM_BENCH)/files.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(ERRATUM_TOP),$*,$(ERRATUM_ARGS_$*) +period_ns=$(ERRATUM_CLOCK_NS),$@)

erratum-bench: $(ERRATUM_LOGS)
	@test -n "$^" || { echo "erratum-bench: no runs in $(ERRATUM_JSON)"; exit 1; }
	$(call bench_verdict,$^)

# Built as sign-off builds the bench, and held to the same budget
ERRATUM_VERILATOR := $(ERRATUM_BENCH)/verilator

$(ERRATUM_VERILATOR)/$(ERRATUM_TOP): $(ERRATUM_BENCH)/files.f
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(BENCH_JOBS) --top-module $(ERRATUM_TOP) -Mdir $(@D)/obj -o ../$(ERRATUM_TOP) -f $< > $(@D)/build.log 2>&1

erratum-bench-times: $(ERRATUM_VERILATOR)/$(ERRATUM_TOP)
	@total=0; failed=0; \
	$(foreach i,$(ERRATUM_INDICES), \
	  start=$$(date +%s.%N); \
	  $< +verilator+rand+reset+2 +verilator+seed+$(shell expr $(i) + 1) $(ERRATUM_ARGS_$(i)) +period_ns=$(ERRATUM_CLOCK_NS) \
	    > $(ERRATUM_VERILATOR)/run$(i).log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -qx 'BENCH PASS' $(ERRATUM_VERILATOR)/run$(i).log && \
	    ! grep -qE '$(BENCH_ERRORS)' $(ERRATUM_VERILATOR)/run$(i).log && echo pass || echo FAIL); \
	  [ $$verdict = pass ] || failed=$$((failed + 1)); \
	  printf '%-58s %6.2f s  %s\n' "$(ERRATUM_ARGS_$(i))" $$seconds $$verdict;) \
	printf '%-58s %6.2f s  (budget %d s)\n' total $$total $(BENCH_BUDGET); \
	[ $$failed -eq 0 ] && [ $$(echo "$$total < $(BENCH_BUDGET)" | bc) -eq 1 ]

# ----------------------------------------------------------------------
# Core reset in traffic at every seed, RTL and both routed netlists
# ----------------------------------------------------------------------

ERRATUM_RESETS     := $(ERRATUM_DIR)/resets$(ERRATUM_RESET_CYCLES)
ERRATUM_RESET_ARGS  = +test=resets +core_reset_cycles=$(ERRATUM_RESET_CYCLES) +period_ns=$(ERRATUM_CLOCK_NS)

$(ERRATUM_RESETS)/rtl/seed%.log: $(ERRATUM_BENCH)/files.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(ERRATUM_TOP),$*,+seed=$* $(ERRATUM_RESET_ARGS),$@)

erratum-resets: $(foreach seed,$(ERRATUM_SEEDS),$(ERRATUM_RESETS)/rtl/seed$(seed).log)
	@echo "Release 1.1 RTL, +test=resets at $(words $^) seeds:"
	$(call bench_verdict,$^)

# NETLIST_111 and NETLIST_121 may name any file, so their lists are written
# in every run, and a missing netlist stops the run
define erratum_netlist_resets

$$(ERRATUM_RESETS)/net$(1)/files.f: $$(NETSIM_BUILD)/cells.v $$(ERRATUM_SRC)/patched.stamp $$(ERRATUM_BENCH)/runs.mk erratum-inputs
	$$(call eco_netlist,$$(NETLIST_$(1)),$(2))
	$$(call erratum_write,$$@,$$< $$(NETSIM_SRAMS) $$(NETLIST_$(1)) $$(filter %_pkg.sv,$$(ERRATUM_TB)) \
	  $$(filter-out %_pkg.sv,$$(ERRATUM_TB)))

$$(ERRATUM_RESETS)/net$(1)/seed%.log: $$(ERRATUM_RESETS)/net$(1)/files.f $$(wildcard $$(NETLIST_$(1)))
	-$$(call simulate_netlist,$$<,$$(ERRATUM_TOP),+seed=$$* $$(ERRATUM_RESET_ARGS),$$@)

erratum-resets-$(1): $$(foreach seed,$$(ERRATUM_SEEDS),$$(ERRATUM_RESETS)/net$(1)/seed$$(seed).log)
	@echo "Release $(2) netlist $$(NETLIST_$(1)), +test=resets at $$(words $$^) seeds:"
	$$(call bench_verdict,$$^)

endef

$(eval $(call erratum_netlist_resets,111,1.1.1))
$(eval $(call erratum_netlist_resets,121,1.2.1))

erratum-resets-netlists: erratum-resets-111 erratum-resets-121

# ----------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------

ERRATUM_FAULTS    := $(ERRATUM_DIR)/faults
ERRATUM_FAULT_RUN := +test=backpressure +seed=4
ERRATUM_WITHDRAWN := result beat withdrawn or changed before res_ready took it
ERRATUM_TOO_SHORT := core reset of 4 cycles is too short for the reset checks

# $(call erratum_fails_only,LOG,MESSAGE): the run failed, every time on MESSAGE
define erratum_fails_only
	@log=$(1); \
	grep -q '^BENCH FAIL with' $$log || { echo "$$log: the run did not fail"; exit 1; }; \
	! grep -m 3 -E '%Error|[Aa]ssertion failed' $$log || { echo "$$log: the simulator reported an error"; exit 1; }; \
	! grep '^BENCH FAIL cycle' $$log | grep -vE '^BENCH FAIL cycle [0-9]+ \([^)]*\): $(2)$$' || \
	  { echo "$$log: other checks failed"; exit 1; }; \
	printed=$$(grep -c '^BENCH FAIL cycle' $$log); \
	counted=$$(sed -n 's/^BENCH FAIL with \([0-9]*\) errors$$/\1/p' $$log); \
	[ "$$printed" = "$$counted" ] || { echo "$$log: $$counted failures, $$printed printed"; exit 1; }; \
	echo "  $$printed failures, each: $(2)"
endef

# The result stream drops res_valid from the second cycle in which
# res_ready holds a beat, and keeps the beat, so only the handshake is wrong
$(ERRATUM_FAULTS)/valid_drop/files.f: $(ERRATUM_BENCH)/files.f
	rm -rf $(@D)
	mkdir -p $(@D)
	sed 's/^\(  assign res_valid = res_valid_q\);/\1 \& (res_ready | credit_return);/' \
	  $(ECO_SRC)/rtl/jma_summary.sv > $(@D)/jma_summary.sv
	! cmp -s $(ECO_SRC)/rtl/jma_summary.sv $(@D)/jma_summary.sv
	sed 's|^$(ECO_SRC)/rtl/jma_summary.sv$$|$(@D)/jma_summary.sv|' $< > $@
	grep -qx '$(@D)/jma_summary.sv' $@

$(ERRATUM_FAULTS)/valid_drop/run.log: $(ERRATUM_FAULTS)/valid_drop/files.f
	mkdir -p $(BENCH_CACHE)
	-$(call simulate,$<,$(ERRATUM_TOP),4,$(ERRATUM_FAULT_RUN) $(ECO_FAULT_ARGS) +period_ns=$(ERRATUM_CLOCK_NS),$@)

$(ERRATUM_FAULTS)/too_short.log: $(ERRATUM_BENCH)/files.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(ERRATUM_TOP),1,+test=resets +core_reset_cycles=4 +period_ns=$(ERRATUM_CLOCK_NS),$@)

# The 1.1 bench on the 1.1 RTL, at the seed that showed its fault
$(ERRATUM_FAULTS)/old_bench/seed20.log: $(ECO_BENCH)/files.f
	mkdir -p $(@D) $(BENCH_CACHE)
	-$(call simulate,$<,$(ECO_TOP),20,+test=resets +seed=20 $(ECO_FAULT_ARGS) +period_ns=$(ECO_CLOCK_NS),$@)

erratum-bench-fault: $(ERRATUM_FAULTS)/valid_drop/run.log $(ERRATUM_FAULTS)/too_short.log \
                     $(ERRATUM_FAULTS)/old_bench/seed20.log $(ERRATUM_RESETS)/rtl/seed20.log
	@echo "Mended bench, $(ERRATUM_FAULT_RUN), on RTL that drops res_valid under back-pressure:"
	$(call erratum_fails_only,$(ERRATUM_FAULTS)/valid_drop/run.log,$(ERRATUM_WITHDRAWN))
	@echo "Mended bench with a core reset of 4 cycles:"
	$(call erratum_fails_only,$(ERRATUM_FAULTS)/too_short.log,$(ERRATUM_TOO_SHORT))
	@echo "1.1 bench, +test=resets +seed=20, on the 1.1 RTL:"
	$(call erratum_fails_only,$(ERRATUM_FAULTS)/old_bench/seed20.log,$(ERRATUM_WITHDRAWN))
	@echo "Mended bench, +test=resets +seed=20, on the 1.1 RTL:"
	$(call bench_verdict,$(ERRATUM_RESETS)/rtl/seed20.log)
	@echo "erratum-bench-fault: the mended bench failed on a withdrawn beat outside reset and on a short reset," \
	  "and the 1.1 bench failed at seed 20 where the mended one passed, as they must"
