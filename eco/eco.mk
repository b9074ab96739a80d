# ----------------------------------------------------------------------
# eco.mk   Release 1.1 as a metal-only ECO of the 1.0 layout
# ----------------------------------------------------------------------

ECO_DIR      ?= $(BUILD)/$(DESIGN)_eco
ECO_SRC      ?= $(ECO_DIR)/src
ECO_JSON      = eco/design.json
ECO_SYNTH     = $(ECO_DIR)/synth
ECO_SCRIPTS   = flow/eco/metal_eco.tcl flow/eco/lib.tcl
ECO_VIEWS     = views/1.1
ECO_RELEASE  ?= 1.1
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))' 2>/dev/null)

# Sub-makes on the ECO's folder take its final DEF as given, so that the
# 1.0 stages never run there
ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.def

.PHONY: eco-synth eco-layout eco-gds eco-views eco-views-release eco-equiv eco-equiv-routed eco-equiv-routed-fault

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The netlist that the ECO's sign-off compares the routed one with
$(ECO_SYNTH)/synth.stamp: $(ECO_SRC)/patched.stamp tools/synth.tcl $(FLOW_SDC) $(SYNTH_SETTINGS) flow-inputs
	$(call content_stamp,$(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(SYNTH_SETTINGS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.stamp
	@test -n "$(ECO_RTL_FILES)" || { echo "eco: no RTL files ($(ECO_JSON))"; exit 1; }
	rm -rf $(ECO_SYNTH)/stages
	unset JMA_CLK_PERIOD_PS FLOW_FLAVOURS; $(call synthesize,$(FLOW_TOP),$(ECO_SYNTH),$(FLOW_SDC),$(ECO_RTL_FILES))

eco-synth: $(ECO_SYNTH)/synth.v

# ----------------------------------------------------------------------
# Spare-cell ECO on the routed 1.0 database
# ----------------------------------------------------------------------

# The 1.0 tables of slices and chains hold for 1.1, whose cells and places
# are those of 1.0; the own checks read them from the ECO's folder
ECO_TABLES = floorplan.def slice_slots.tsv slice_groups.tsv scan_chains.tsv

ifneq ($(FLOW_DIR),$(ECO_DIR))
$(ECO_DIR)/metal_eco.stamp: $(FLOW_DIR)/final.def $(ECO_SCRIPTS) $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/final.def $(ECO_SCRIPTS) $(FLOW_SETTINGS) $(FLOW_SDC))

$(ECO_DIR)/final.def: $(ECO_DIR)/metal_eco.stamp
	rm -f $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	rm -rf $(ECO_DIR)/views
	cp $(addprefix $(FLOW_DIR)/,$(ECO_TABLES)) $(ECO_DIR)/
	FLOW_BUILD=$(ECO_DIR) FLOW_BASE=$(FLOW_DIR) $(call run_layout,flow/eco/metal_eco.tcl,$(ECO_DIR)/metal_eco.log)
	@grep "^metal eco:" $(ECO_DIR)/metal_eco.log

endif

eco-layout: $(ECO_DIR)/final.def

eco-gds: eco-layout
	$(ECO_MAKE) $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------
# Hand-off views of 1.1
# ----------------------------------------------------------------------

# The functional views as for 1.0, and the shift-mode models
eco-views: eco-gds
	$(ECO_MAKE) views views-shift

eco-views-release: eco-views
	mkdir -p $(ECO_VIEWS)
	$(ECO_MAKE) RELEASE_DIR=$(ECO_VIEWS) views-release
	cp $(addprefix $(ECO_DIR)/views/,$(SHIFT_VIEWS)) $(ECO_VIEWS)/

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

ECO_REAL_DIR = $(shell mkdir -p $(ECO_DIR) && cd $(ECO_DIR) && pwd -P)

# The resynthesized netlist against the patched RTL
eco-equiv: $(ECO_SYNTH)/synth.v
	rm -rf $(ECO_REAL_DIR)/equiv && mkdir -p $(ECO_REAL_DIR)/equiv/in
	cp $(ECO_SYNTH)/synth.v $(ECO_REAL_DIR)/equiv/in/synth.v
	cp -r $(ECO_SYNTH)/stages $(ECO_REAL_DIR)/equiv/in/stages
	$(call write_reference,$(FLOW_TOP),$(ECO_REAL_DIR)/equiv/in/reference.v,$(ECO_RTL_FILES))
	$(call write_equiv_job,$(ECO_REAL_DIR)/equiv,$(FLOW_TOP),synth.v)
	$(call run_equivalence,$(ECO_REAL_DIR)/equiv)
	@tail -3 $(ECO_REAL_DIR)/equiv/equiv.log

# The routed 1.1 netlist against the patched RTL, on the folded copy as for
# 1.0. The stages of the patched RTL's synthesis serve as hints: with those
# of 1.0, whose first steps hold the old register logic, the search was
# still open when it was stopped after 8 minutes.
eco-equiv-routed: $(ECO_DIR)/final.def $(ECO_SYNTH)/synth.v
	rm -rf $(ECO_REAL_DIR)/equiv_routed && mkdir -p $(ECO_REAL_DIR)/equiv_routed/in
	python3 scripts/fold_tap_gates.py $(ECO_DIR)/final.v $(ECO_REAL_DIR)/equiv_routed/folded.v
	python3 scripts/tie_scan_outputs.py $(ECO_REAL_DIR)/equiv_routed/folded.v $(ECO_REAL_DIR)/equiv_routed/in/final.v
	cp -r $(ECO_SYNTH)/stages $(ECO_REAL_DIR)/equiv_routed/in/stages
	$(call write_reference,$(FLOW_TOP),$(ECO_REAL_DIR)/equiv_routed/in/reference.v,$(ECO_RTL_FILES))
	$(call write_equiv_job,$(ECO_REAL_DIR)/equiv_routed,$(FLOW_TOP),final.v)
	$(call run_equivalence,$(ECO_REAL_DIR)/equiv_routed)
	@tail -3 $(ECO_REAL_DIR)/equiv_routed/equiv.log

# The same with an inverter before the D pin of the read hold register of
# bit 9, which the ECO rewired, must fail. The routed 1.0 netlist against
# the patched RTL was still open when it was stopped after 6 minutes.
ECO_EQUIV_FAULT_REGISTER = u_regs.xrdata[9]$$_DFFE_PP_

eco-equiv-routed-fault: eco-equiv-routed
	rm -rf $(ECO_REAL_DIR)/equiv_routed_fault && mkdir -p $(ECO_REAL_DIR)/equiv_routed_fault/in
	python3 scripts/invert_register_input.py $(ECO_REAL_DIR)/equiv_routed/in/final.v $(ECO_REAL_DIR)/equiv_routed_fault/in/final.v \
	  --register '$(ECO_EQUIV_FAULT_REGISTER)'
	cp -r $(ECO_REAL_DIR)/equiv_routed/in/stages $(ECO_REAL_DIR)/equiv_routed/in/reference.v \
	  $(ECO_REAL_DIR)/equiv_routed/in/reference.v.boxes $(ECO_REAL_DIR)/equiv_routed_fault/in/
	$(call write_equiv_job,$(ECO_REAL_DIR)/equiv_routed_fault,$(FLOW_TOP),final.v)
	status=0; $(call run_equivalence,$(ECO_REAL_DIR)/equiv_routed_fault) || status=$$?; \
	  tail -2 $(ECO_REAL_DIR)/equiv_routed_fault/equiv.log; \
	  if [ $$status -eq 1 ]; then echo "the routed 1.1 comparison failed on the inverted register input, as it must"; \
	  else echo "FAIL the routed 1.1 comparison gave exit $$status on the inverted register input, not 1"; exit 1; fi

# ----------------------------------------------------------------------
# Own checks of the 1.1 layout
# ----------------------------------------------------------------------

.PHONY: eco-checks-routed eco-checks-routed-fault eco-check-routed eco-clock-tree-report eco-scan-sim eco-xprop-sim eco-xprop-sim-fault

ECO_EDITS       = $(ECO_DIR)/metal_eco_edits.tsv
ECO_CHECKS_DIR  = $(ECO_DIR)/checks
ECO_NETSIM      = $(ECO_DIR)/netsim
ECO_XPROP_BENCH = $(ECO_SRC)/tb/jma_xprop_tb.sv

# Cells, slices, floorplan and spares; the spares that the ECO took and the
# pin that it tied are read from its edit table
eco-checks-routed: $(ECO_DIR)/final.def
	@status=0; \
	{ $(CHECK_CELLS) --def $< || status=1; \
	  $(CHECK_SLICES) --def $< || status=1; \
	  $(CHECK_FLOORPLAN) --def $< --eco-edits $(ECO_EDITS) || status=1; } > $(ECO_DIR)/checks-routed.log 2>&1; \
	cat $(ECO_DIR)/checks-routed.log; \
	exit $$status

# An edit table without its first spare, and a used spare's input taken
# off its net, must each fail the spare check
eco-checks-routed-fault: $(ECO_DIR)/final.def
	mkdir -p $(ECO_CHECKS_DIR)
	awk '$$1 == "spare" && !dropped++ { next } { print }' $(ECO_EDITS) > $(ECO_CHECKS_DIR)/edits_short.tsv
	$(CHECK_FLOORPLAN) --def $< --eco-edits $(ECO_CHECKS_DIR)/edits_short.tsv > $(ECO_CHECKS_DIR)/edits_short.log; test $$? -eq 1
	grep "^FAIL spare inputs" $(ECO_CHECKS_DIR)/edits_short.log
	sed 's/ ( spare_jones_19_nor2_0 A )//' $< > $(ECO_CHECKS_DIR)/spare_open.def
	$(CHECK_FLOORPLAN) --def $(ECO_CHECKS_DIR)/spare_open.def --eco-edits $(ECO_EDITS) > $(ECO_CHECKS_DIR)/spare_open.log; test $$? -eq 1
	grep "^FAIL spare inputs.*spare_jones_19_nor2_0/A open" $(ECO_CHECKS_DIR)/spare_open.log
	@echo "the spare check failed on the short edit table and on the open input of a used spare, as it must"

# Router markers, connectivity and the routed timing summary, as for 1.0
eco-check-routed: $(ECO_DIR)/final.def
	$(ECO_MAKE) check-routed check-routed-fault

# On the routed database, which holds SLVT cells since the 1.0 ECO, so
# every flavour's library is read, and with the final parasitics
eco-clock-tree-report: $(ECO_DIR)/final.def
	$(ECO_MAKE) CLOCK_DB=$(ECO_DIR)/routed.odb CLOCK_PARASITICS=$(ECO_DIR)/final.spef FLOW_FLAVOURS='LVT RVT SLVT' \
	  clock-tree-report clock-tree-report-fault

# The chains of 1.0 shifted through the 1.1 netlist
eco-scan-sim: $(ECO_DIR)/final.def
	$(ECO_MAKE) NETLIST=$(ECO_DIR)/final.v SCAN_LISTING=$(ECO_DIR)/scan_chains.tsv NETSIM_BUILD=$(ECO_NETSIM) \
	  scan-sim scan-sim-fault

# Control outputs after every reset with the 1.1 bench, RTL and netlist
eco-xprop-sim: $(ECO_DIR)/final.def $(ECO_SRC)/patched.stamp
	$(MAKE) NETSIM_BUILD=$(ECO_NETSIM) $(ECO_NETSIM)/cells.v
	printf '%s\n' $(ECO_RTL_FILES) $(wildcard tb/models/*.sv) $(ECO_XPROP_BENCH) > $(ECO_NETSIM)/xprop_rtl.f
	printf '%s\n' $(ECO_NETSIM)/cells.v $(NETSIM_SRAMS) $(ECO_DIR)/final.v $(ECO_XPROP_BENCH) > $(ECO_NETSIM)/xprop.f
	-$(call simulate_netlist,$(ECO_NETSIM)/xprop_rtl.f,jma_xprop_tb,+period_ns=$(CLOCK_NS),$(ECO_NETSIM)/xprop_rtl.log)
	-$(call simulate_netlist,$(ECO_NETSIM)/xprop.f,jma_xprop_tb,+period_ns=$(CLOCK_NS),$(ECO_NETSIM)/xprop.log)
	@grep -hE '^control outputs' $(ECO_NETSIM)/xprop_rtl.log $(ECO_NETSIM)/xprop.log
	$(call netsim_verdict,eco-xprop-sim RTL,$(ECO_NETSIM)/xprop_rtl.log)
	$(call netsim_verdict,eco-xprop-sim netlist,$(ECO_NETSIM)/xprop.log)

# The 1.1 netlist with tap_ready loading its own output must fail
eco-xprop-sim-fault: $(ECO_DIR)/final.def $(ECO_SRC)/patched.stamp
	$(MAKE) NETSIM_BUILD=$(ECO_NETSIM) $(ECO_NETSIM)/cells.v
	mkdir -p $(ECO_NETSIM)/faults
	python3 tb/netlist_faults.py --netlist $(ECO_DIR)/final.v --cells $(ECO_NETSIM)/cells.v $(NETSIM_SRAMS) \
	  --hold-output tap_ready --output $(ECO_NETSIM)/faults/tap_ready_held.v
	printf '%s\n' $(ECO_NETSIM)/cells.v $(NETSIM_SRAMS) $(ECO_NETSIM)/faults/tap_ready_held.v $(ECO_XPROP_BENCH) > $(ECO_NETSIM)/faults/xprop.f
	-$(call simulate_netlist,$(ECO_NETSIM)/faults/xprop.f,jma_xprop_tb,+period_ns=$(CLOCK_NS),$(ECO_NETSIM)/faults/xprop.log)
	grep -q '^BENCH FAIL' $(ECO_NETSIM)/faults/xprop.log
	grep -m 1 'tap_ready is x' $(ECO_NETSIM)/faults/xprop.log
	@echo "eco-xprop-sim-fault: tap_ready was unknown after reset, as it must be"

# ----------------------------------------------------------------------
# Every own check of 1.1
# ----------------------------------------------------------------------

.PHONY: eco-check-shift-views eco-checks

# On the views as built, with the fault runs of 1.0's rules; nothing is
# rebuilt, so the check may run beside sign-off's rebuilt check
ECO_VIEW_DIR = $(ECO_DIR)/views

eco-check-shift-views:
	$(CHECK_SHIFT_VIEW) --liberty $(ECO_VIEW_DIR)/$(FLOW_TOP)_shift_slow.lib --corner SS --reach $(ECO_VIEW_DIR)/$(FLOW_TOP)_shift_slow_scan_en.tsv
	$(CHECK_SHIFT_VIEW) --liberty $(ECO_VIEW_DIR)/$(FLOW_TOP)_shift_fast.lib --corner FF --reach $(ECO_VIEW_DIR)/$(FLOW_TOP)_shift_fast_scan_en.tsv
	mkdir -p $(ECO_CHECKS_DIR)
	$(call DROP_ARC,scan_en,reg_clk,setup_rising) $(ECO_VIEW_DIR)/$(FLOW_TOP)_shift_slow.lib > $(ECO_CHECKS_DIR)/scan_en_setup.lib
	$(CHECK_SHIFT_VIEW) --liberty $(ECO_CHECKS_DIR)/scan_en_setup.lib --corner SS --reach $(ECO_VIEW_DIR)/$(FLOW_TOP)_shift_slow_scan_en.tsv \
	  > $(ECO_CHECKS_DIR)/scan_en_setup.log; test $$? -eq 1
	grep "^FAIL scan_en: no setup_rising arc against reg_clk" $(ECO_CHECKS_DIR)/scan_en_setup.log
	@echo "the shift model check of $(ECO_RELEASE) failed on the model without scan_en's setup against reg_clk, as it must"

eco-checks: eco-bench eco-bench-fault eco-netlist-fault eco-unit-regs eco-unit-regs-fault eco-checks-routed eco-checks-routed-fault \
            eco-check-routed eco-clock-tree-report eco-scan-sim eco-xprop-sim eco-xprop-sim-fault \
            eco-equiv-routed eco-equiv-routed-fault eco-check-shift-views

