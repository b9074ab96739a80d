# ----------------------------------------------------------------------
# clock_tree.mk   Insertion delay and skew of the clock tree
# ----------------------------------------------------------------------

.PHONY: clock-tree-report clock-tree-report-fault

CLOCK_DB     ?= $(FLOW_DIR)/clock.odb
CLOCK_REPORT  = flow/pennar_jma/clock_report.tcl

# The flow's own database is brought up to date first, another is taken as
# it is
CLOCK_STAGE = $(if $(filter $(FLOW_DIR)/clock.odb,$(CLOCK_DB)),$(FLOW_DIR)/clock.def)

# Each corner in a session of its own; both run even when the first fails
clock-tree-report: $(CLOCK_STAGE)
	@status=0; \
	for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(call run_layout,$(CLOCK_REPORT),$(FLOW_DIR)/clock_tree_$$corner.log) || status=1; \
	  sed -n '/^clock clk/,/^\(PASS\|FAIL\)/p' $(FLOW_DIR)/clock_tree_$$corner.log; \
	done; \
	exit $$status

# The latest sink hung straight on the clock port's net must fail the check
clock-tree-report-fault: $(CLOCK_STAGE)
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow CLOCK_FAULT=sink_at_root \
	  $(call run_layout,$(CLOCK_REPORT),$(FLOW_DIR)/clock_tree_fault.log); test $$? -eq 1
	grep "^fault: " $(FLOW_DIR)/clock_tree_fault.log
	grep "^FAIL clock clk at slow" $(FLOW_DIR)/clock_tree_fault.log
	@echo "the clock tree check failed on the sink moved to the root, as it must"
