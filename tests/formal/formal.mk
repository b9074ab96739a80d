# ----------------------------------------------------------------------
# formal.mk   Unit proofs of the surviving control mutants
# ----------------------------------------------------------------------

FORMAL_BUILD   := $(BUILD)/formal
FORMAL_DIR     := tests/formal
FORMAL_MUTANTS := $(FORMAL_BUILD)/mutants
FORMAL_RUNS    := $(FORMAL_BUILD)/runs
FORMAL_JOBS    ?= 4

# ----------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------

# Script, task and expected outcome: pass, or the step of the counterexample
FORMAL_status             := status.sby   prove       pass
FORMAL_summary_m99        := summary.sby  m99         pass
FORMAL_summary_m110       := summary.sby  m110        pass
FORMAL_fft_idle           := fft_idle.sby prove       pass
FORMAL_status_fault       := status.sby   fault       37
FORMAL_summary_m99_fault  := summary.sby  m99_fault   67
FORMAL_summary_m110_fault := summary.sby  m110_fault  2
FORMAL_fft_idle_fault     := fft_idle.sby fault       121

FORMAL_LABEL_status             := mutant 95, capture status buffer
FORMAL_LABEL_summary_m99        := mutant 99, summary start
FORMAL_LABEL_summary_m110       := mutant 110, summary start
FORMAL_LABEL_fft_idle           := mutant 101, FFT pipe idle at gate close
FORMAL_LABEL_status_fault       := mutant 95, late stream free
FORMAL_LABEL_summary_m99_fault  := mutant 99, fit result free
FORMAL_LABEL_summary_m110_fault := mutant 110, fit result free
FORMAL_LABEL_fft_idle_fault     := mutant 101, drain read 20 cycles early

FORMAL_PROOFS := status summary_m99 summary_m110 fft_idle
FORMAL_FAULTS := $(addsuffix _fault,$(FORMAL_PROOFS))

# ----------------------------------------------------------------------
# Mutant copies and single runs
# ----------------------------------------------------------------------

$(FORMAL_MUTANTS)/done: $(FORMAL_DIR)/mutate.py rtl/jma_regs.sv rtl/jma_summary.sv
	python3 $(FORMAL_DIR)/mutate.py --rtl rtl --out $(@D)
	touch $@

# The proof scripts find their sources through these three variables
$(FORMAL_RUNS)/%.verdict: $(FORMAL_MUTANTS)/done
	mkdir -p $(@D)
	FORMAL_RTL=$(abspath rtl) FORMAL_MUTANTS=$(abspath $(FORMAL_MUTANTS)) FORMAL_SOURCES=$(abspath $(FORMAL_DIR)) \
	  sh $(FORMAL_DIR)/run_proof.sh $(@D) $* $(FORMAL_DIR)/$(word 1,$(FORMAL_$*)) $(word 2,$(FORMAL_$*)) \
	  $(word 3,$(FORMAL_$*)) "$(FORMAL_LABEL_$*)" > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------
# Proofs and their fault runs
# ----------------------------------------------------------------------

# Every call runs its tasks afresh, FORMAL_JOBS at a time, and fails unless
# every verdict line reads pass
define formal_verdicts
	rm -f $(foreach task,$(1),$(FORMAL_RUNS)/$(task).verdict)
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) $(foreach task,$(1),$(FORMAL_RUNS)/$(task).verdict)
	@cat $(foreach task,$(1),$(FORMAL_RUNS)/$(task).verdict)
	@! grep -v '^pass' $(foreach task,$(1),$(FORMAL_RUNS)/$(task).verdict) > /dev/null
endef

.PHONY: mutant-proofs mutant-proofs-fault

mutant-proofs:
	$(call formal_verdicts,$(FORMAL_PROOFS))
	@echo "mutant-proofs: pass"

mutant-proofs-fault:
	$(call formal_verdicts,$(FORMAL_FAULTS))
	@echo "mutant-proofs-fault: every relaxed proof failed at its step, as it must"
