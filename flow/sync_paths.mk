# ----------------------------------------------------------------------
# sync_paths.mk   Timing of the synchronizer flops on a routed block
# ----------------------------------------------------------------------

.PHONY: sync-paths sync-paths-fault

SYNC_DB_DIR    ?= $(FLOW_DIR)
SYNC_PATHS_DIR ?= $(SYNC_DB_DIR)/sync_paths
SYNC_THREADS   ?= 1

SYNC_INSTANCES = u_regs.u_xreq_sync u_port.u_xack_sync u_core_reset u_port_reset
SYNC_CORNERS   = slow typical fast
SYNC_MODES     = func shift
SYNC_SDC_func  = $(FLOW_SDC)
SYNC_SDC_shift = $(SHIFT_SDC)

# The functional SDC's own period unless a grade sets its own
SYNC_PERIOD_PS ?= $(or $(JMA_CLK_PERIOD_PS),709)

SYNC_SESSIONS = $(foreach mode,$(SYNC_MODES),$(foreach corner,$(SYNC_CORNERS),$(SYNC_PATHS_DIR)/$(corner)_$(mode).tsv))
SYNC_TABLE    = python3 scripts/sync_paths_table.py --period $(SYNC_PERIOD_PS) --synchronizers $(SYNC_INSTANCES)

# The flow's own database is brought up to date first, another is taken as
# it is and only read
SYNC_STAGE = $(if $(filter $(FLOW_DIR),$(SYNC_DB_DIR)),$(FLOW_DIR)/final.def)

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# One corner and mode a session, so the six can run side by side
$(SYNC_SESSIONS): THREADS = $(SYNC_THREADS)
$(SYNC_SESSIONS): $(SYNC_PATHS_DIR)/%.tsv: $(SYNC_STAGE) flow/pennar_jma/sync_paths.tcl flow/pennar_jma/settings/libraries.tcl \
                  flow/lib/stage.tcl $(FLOW_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	FLOW_BUILD=$(SYNC_DB_DIR) FLOW_FLAVOURS='LVT RVT SLVT' SYNC_INSTANCES='$(SYNC_INSTANCES)' SYNC_PATHS_OUT=$@ \
	  FLOW_VIEW_CORNER=$(firstword $(subst _, ,$*)) FLOW_VIEW_MODE=$(lastword $(subst _, ,$*)) \
	  FLOW_VIEW_SDC=$(SYNC_SDC_$(lastword $(subst _, ,$*))) \
	  $(call run_layout,flow/pennar_jma/sync_paths.tcl,$(SYNC_PATHS_DIR)/$*.log) || { grep -h "^Error" $(SYNC_PATHS_DIR)/$*.log; exit 1; }
	@grep -h "^sync_paths: " $(SYNC_PATHS_DIR)/$*.log

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

$(SYNC_PATHS_DIR)/sync_paths.tsv: $(SYNC_SESSIONS) scripts/sync_paths_table.py
	$(SYNC_TABLE) --output $@ $(SYNC_SESSIONS)

sync-paths: $(SYNC_PATHS_DIR)/sync_paths.tsv
	@column -t -s "$$(printf '\t')" $<

# ----------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------

# A fast functional session with the hold row of the first synchronizer
# removed, and one with that value left empty, must each fail the table.
# A session asked for a synchronizer that the netlist lacks must stop.
SYNC_FAULT_DIR = $(SYNC_PATHS_DIR)/faults
SYNC_FAULT_OTHERS = $(filter-out $(SYNC_PATHS_DIR)/fast_func.tsv,$(SYNC_SESSIONS))

sync-paths-fault: THREADS = $(SYNC_THREADS)
sync-paths-fault: $(SYNC_SESSIONS) scripts/sync_paths_table.py
	mkdir -p $(SYNC_FAULT_DIR)/missing $(SYNC_FAULT_DIR)/empty
	rm -f $(SYNC_FAULT_DIR)/*/sync_paths.tsv

	awk -F '\t' '!($$3 == "$(firstword $(SYNC_INSTANCES))" && $$4 == "meta_sync_hold_ps")' \
	  $(SYNC_PATHS_DIR)/fast_func.tsv > $(SYNC_FAULT_DIR)/missing/fast_func.tsv
	test $$(wc -l < $(SYNC_FAULT_DIR)/missing/fast_func.tsv) -eq $$(($$(wc -l < $(SYNC_PATHS_DIR)/fast_func.tsv) - 1))
	$(SYNC_TABLE) --output $(SYNC_FAULT_DIR)/missing/sync_paths.tsv $(SYNC_FAULT_OTHERS) $(SYNC_FAULT_DIR)/missing/fast_func.tsv \
	  > $(SYNC_FAULT_DIR)/missing.log; test $$? -eq 1
	grep "^FAIL fast func: no row $(firstword $(SYNC_INSTANCES)) meta_sync_hold_ps$$" $(SYNC_FAULT_DIR)/missing.log
	test ! -e $(SYNC_FAULT_DIR)/missing/sync_paths.tsv

	awk -F '\t' -v OFS='\t' '$$3 == "$(firstword $(SYNC_INSTANCES))" && $$4 == "meta_sync_hold_ps" { $$5 = "" } { print }' \
	  $(SYNC_PATHS_DIR)/fast_func.tsv > $(SYNC_FAULT_DIR)/empty/fast_func.tsv
	$(SYNC_TABLE) --output $(SYNC_FAULT_DIR)/empty/sync_paths.tsv $(SYNC_FAULT_OTHERS) $(SYNC_FAULT_DIR)/empty/fast_func.tsv \
	  > $(SYNC_FAULT_DIR)/empty.log; test $$? -eq 1
	grep "^FAIL fast func: $(firstword $(SYNC_INSTANCES)) meta_sync_hold_ps is ''$$" $(SYNC_FAULT_DIR)/empty.log
	test ! -e $(SYNC_FAULT_DIR)/empty/sync_paths.tsv

	FLOW_BUILD=$(SYNC_DB_DIR) FLOW_FLAVOURS='LVT RVT SLVT' SYNC_INSTANCES='$(SYNC_INSTANCES) u_regs.u_absent_sync' \
	  SYNC_PATHS_OUT=$(SYNC_FAULT_DIR)/absent.tsv FLOW_VIEW_CORNER=slow FLOW_VIEW_MODE=func FLOW_VIEW_SDC=$(SYNC_SDC_func) \
	  $(call run_layout,flow/pennar_jma/sync_paths.tcl,$(SYNC_FAULT_DIR)/absent.log); test $$? -eq 1
	grep "flops of u_regs.u_absent_sync not found" $(SYNC_FAULT_DIR)/absent.log
	test ! -e $(SYNC_FAULT_DIR)/absent.tsv
	@echo "the synchronizer path table and session failed on each faulty input, as they must"
