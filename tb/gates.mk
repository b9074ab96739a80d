# ----------------------------------------------------------------------
# gates.mk   Clock gate check on the RTL and its fault run
# ----------------------------------------------------------------------

GATESIM_BUILD  := $(BUILD)/gatesim
GATESIM_FAULTS := $(GATESIM_BUILD)/faults
GATESIM_CHECK  := tb/jma_gate_check.sv
GATESIM_TESTS  ?= workload fifo stalls malformed backpressure registers midpass directed resets reset_sweep port_reset

# Bench runs picked by test name, with the plusargs of the sign-off configuration
GATESIM_INDICES    = $(foreach i,$(BENCH_INDICES),$(if $(filter $(addprefix +test=,$(GATESIM_TESTS)),$(BENCH_ARGS_$(i))),$(i)))
GATESIM_LOGS       = $(foreach i,$(GATESIM_INDICES),$(GATESIM_BUILD)/rtl/run$(i).log)
GATESIM_FAULT_LOGS = $(foreach i,$(GATESIM_INDICES),$(GATESIM_FAULTS)/run$(i).log)

# Compile cache of its own
$(GATESIM_BUILD)/%: NETSIM_CACHE = $(GATESIM_BUILD)/cache

.PHONY: gate-sim gate-sim-fault

# ----------------------------------------------------------------------
# RTL with the checker bound to the top
# ----------------------------------------------------------------------

$(GATESIM_BUILD)/rtl/files.f: $(DESIGN_JSON) $(BENCH_FILES) $(BENCH_MODELS) $(GATESIM_CHECK)
	mkdir -p $(@D)
	printf '%s\n' $(filter %_pkg.sv,$(BENCH_FILES)) $(RTL_FILES) $(BENCH_MODELS) \
	  $(filter-out %_pkg.sv,$(BENCH_FILES)) $(GATESIM_CHECK) > $@

$(GATESIM_BUILD)/rtl/run%.log: $(GATESIM_BUILD)/rtl/files.f $(RTL_FILES)
	-$(call simulate_netlist,$<,$(BENCH_TOP),$(BENCH_ARGS_$*) +period_ns=$(CLOCK_NS),$@)

gate-sim: $(GATESIM_LOGS)
	@test -n "$^" || { echo "gate-sim: no bench run matches $(GATESIM_TESTS)"; exit 1; }
	@grep -H '^gate check\|^BENCH FAIL gate check' $^ || true
	$(call bench_verdict,$^)
	@test $$(grep -l '^gate check: pass' $^ | wc -l) -eq $(words $^)
	@echo "gate-sim: pass"

# ----------------------------------------------------------------------
# Fault: FFT pipe 2 reports busy forever
# ----------------------------------------------------------------------

# The drain term of the busy output is stuck at 1 in g_fft[2].u_fft alone,
# through a parameter added to copies of the pipe and the top. Nothing
# changes at the ports, so the bench itself still passes.
$(GATESIM_FAULTS)/files.f: $(GATESIM_BUILD)/rtl/files.f $(RTL_FILES)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl
	sed -i -e 's/^  import jma_pkg::\*;$$/&\n#(\n  parameter bit DRAIN_STUCK = 1'"'"'b0\n)/' \
	  -e 's/^  assign busy = in_valid | (drain_q != 7'"'"'d0);$$/  assign busy = in_valid | (DRAIN_STUCK || drain_q != 7'"'"'d0);/' \
	  $(@D)/rtl/jma_fft_pipe.sv
	sed -i 's/^    jma_fft_pipe u_fft ($$/    jma_fft_pipe #(.DRAIN_STUCK(p == 2)) u_fft (/' $(@D)/rtl/$(DESIGN).sv
	grep -q 'DRAIN_STUCK || drain_q' $(@D)/rtl/jma_fft_pipe.sv
	grep -q 'DRAIN_STUCK(p == 2)' $(@D)/rtl/$(DESIGN).sv
	sed 's|^$(dir $(firstword $(RTL_FILES)))|$(@D)/rtl/|' $< > $@

$(GATESIM_FAULTS)/run%.log: $(GATESIM_FAULTS)/files.f
	-$(call simulate_netlist,$<,$(BENCH_TOP),$(BENCH_ARGS_$*) +period_ns=$(CLOCK_NS),$@)

gate-sim-fault: $(GATESIM_FAULT_LOGS)
	@test -n "$^" || { echo "gate-sim-fault: no bench run matches $(GATESIM_TESTS)"; exit 1; }
	@grep -H '^BENCH\|^gate check' $^
	@for log in $^; do \
	  grep -q '^BENCH PASS' $$log || { echo "$$log: the bench itself did not pass"; exit 1; }; \
	  grep -q '^BENCH FAIL gate check: FFT 2 gate' $$log || { echo "$$log: FFT 2 gate not reported open"; exit 1; }; \
	  ! grep -E '^BENCH FAIL gate check: (FFT [013]|Jones|fit) gate' $$log || { echo "$$log: a sound gate reported open"; exit 1; }; \
	done
	@echo "gate-sim-fault: the gate check failed on the gate held open, as it must"
