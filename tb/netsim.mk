# ----------------------------------------------------------------------
# netsim.mk   Scan shift and reset simulations of the netlist
# ----------------------------------------------------------------------

NETLIST          ?= $(BUILD)/$(DESIGN)/final.v
SCAN_LISTING     ?= $(BUILD)/$(DESIGN)/scan_chains.tsv
NETSIM_BUILD     := $(BUILD)/netsim
NETSIM_CACHE     ?= $(NETSIM_BUILD)/cache
NETSIM_THREADS   ?= 4
NETSIM_SRAMS     := $(wildcard tb/models/fakeram7_*.sv)
SCAN_FAULT_CHAIN ?= 7

# The kit's Verilog models cover the RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are copies renamed at run time.
NETSIM_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

NETSIM_ERRORS := BENCH FAIL|ERROR|%Error|[Aa]ssertion failed

# $(call netsim_verdict,NAME,LOG): passes on a last bench line of BENCH PASS and no error
define netsim_verdict
	@if [ "$$(grep '^BENCH' $(2) | tail -n 1)" = "BENCH PASS" ] && ! grep -qE '$(NETSIM_ERRORS)' $(2); then \
	  echo "$(1): pass"; \
	else \
	  grep -m 5 -E '$(NETSIM_ERRORS)|error' $(2); echo "$(1): FAIL, see $(2)"; exit 1; \
	fi
endef

.PHONY: scan-sim scan-sim-fault xprop-sim xprop-sim-fault

# ----------------------------------------------------------------------
# Cell models and chains
# ----------------------------------------------------------------------

$(NETSIM_BUILD)/cells.v: $(NETSIM_KIT_MODELS)
	@test -n "$^" || { echo "$@: no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	cat $^ > $@
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^ >> $@; done

# NETLIST may name any file, so it is looked for in every run; a cell
# without a model stops the simulator
define netsim_netlist
	@test -s $(NETLIST) || { echo "$@: no netlist at $(NETLIST)"; exit 1; }
endef

# Lengths, inversions and clocks come from the netlist, which must also
# stitch every chain in the order that the stitcher listed
define netsim_chains
	python3 tb/scan_chains.py --netlist $(NETLIST) --cells $(NETSIM_BUILD)/cells.v $(NETSIM_SRAMS) \
	  --listing $(SCAN_LISTING) --plusargs $(NETSIM_BUILD)/chains.args
endef

scan-sim: $(NETSIM_BUILD)/cells.v
	$(netsim_netlist)
	$(netsim_chains)
	printf '%s\n' $< $(NETSIM_SRAMS) $(NETLIST) tb/jma_scan_tb.sv > $(NETSIM_BUILD)/scan.f
	-$(call simulate_netlist,$(NETSIM_BUILD)/scan.f,jma_scan_tb,$$(cat $(NETSIM_BUILD)/chains.args),$(NETSIM_BUILD)/scan.log)
	@grep -E '^chain|^scan shift' $(NETSIM_BUILD)/scan.log
	$(call netsim_verdict,scan-sim,$(NETSIM_BUILD)/scan.log)

# A copy of the netlist with the scan input of one flop in the middle of
# chain SCAN_FAULT_CHAIN tied low must fail on that chain alone
scan-sim-fault: $(NETSIM_BUILD)/cells.v
	$(netsim_netlist)
	$(netsim_chains)
	mkdir -p $(NETSIM_BUILD)/faults
	python3 tb/netlist_faults.py --netlist $(NETLIST) --cells $< $(NETSIM_SRAMS) \
	  --tie-scan-input $(SCAN_FAULT_CHAIN) --output $(NETSIM_BUILD)/faults/scan_tied.v
	printf '%s\n' $< $(NETSIM_SRAMS) $(NETSIM_BUILD)/faults/scan_tied.v tb/jma_scan_tb.sv > $(NETSIM_BUILD)/faults/scan.f
	-$(call simulate_netlist,$(NETSIM_BUILD)/faults/scan.f,jma_scan_tb,$$(cat $(NETSIM_BUILD)/chains.args),$(NETSIM_BUILD)/faults/scan.log)
	@grep -E '^chain|^scan shift' $(NETSIM_BUILD)/faults/scan.log
	grep -q '^BENCH FAIL' $(NETSIM_BUILD)/faults/scan.log
	grep -qE '^chain +$(SCAN_FAULT_CHAIN) .*FAIL$$' $(NETSIM_BUILD)/faults/scan.log
	test $$(grep -cE '^chain +[0-9]+ .*PASS$$' $(NETSIM_BUILD)/faults/scan.log) -eq 15
	@echo "scan-sim-fault: chain $(SCAN_FAULT_CHAIN) alone failed, as it must"

# ----------------------------------------------------------------------
# Control outputs after reset, in four states
# ----------------------------------------------------------------------

# The RTL runs first, with the bench's own macro and clock gate models
xprop-sim: $(NETSIM_BUILD)/cells.v
	$(netsim_netlist)
	printf '%s\n' $(RTL_FILES) $(wildcard tb/models/*.sv) tb/jma_xprop_tb.sv > $(NETSIM_BUILD)/xprop_rtl.f
	printf '%s\n' $< $(NETSIM_SRAMS) $(NETLIST) tb/jma_xprop_tb.sv > $(NETSIM_BUILD)/xprop.f
	-$(call simulate_netlist,$(NETSIM_BUILD)/xprop_rtl.f,jma_xprop_tb,+period_ns=$(CLOCK_NS),$(NETSIM_BUILD)/xprop_rtl.log)
	-$(call simulate_netlist,$(NETSIM_BUILD)/xprop.f,jma_xprop_tb,+period_ns=$(CLOCK_NS),$(NETSIM_BUILD)/xprop.log)
	@grep -hE '^control outputs' $(NETSIM_BUILD)/xprop_rtl.log $(NETSIM_BUILD)/xprop.log
	$(call netsim_verdict,xprop-sim RTL,$(NETSIM_BUILD)/xprop_rtl.log)
	$(call netsim_verdict,xprop-sim netlist,$(NETSIM_BUILD)/xprop.log)

# A copy of the netlist whose tap_ready register loads its own output, so
# that no reset reaches it, must fail on an unknown tap_ready
xprop-sim-fault: $(NETSIM_BUILD)/cells.v
	$(netsim_netlist)
	mkdir -p $(NETSIM_BUILD)/faults
	python3 tb/netlist_faults.py --netlist $(NETLIST) --cells $< $(NETSIM_SRAMS) \
	  --hold-output tap_ready --output $(NETSIM_BUILD)/faults/tap_ready_held.v
	printf '%s\n' $< $(NETSIM_SRAMS) $(NETSIM_BUILD)/faults/tap_ready_held.v tb/jma_xprop_tb.sv > $(NETSIM_BUILD)/faults/xprop.f
	-$(call simulate_netlist,$(NETSIM_BUILD)/faults/xprop.f,jma_xprop_tb,+period_ns=$(CLOCK_NS),$(NETSIM_BUILD)/faults/xprop.log)
	@grep -E '^control outputs' $(NETSIM_BUILD)/faults/xprop.log
	grep -q '^BENCH FAIL' $(NETSIM_BUILD)/faults/xprop.log
	grep -m 1 'tap_ready is x' $(NETSIM_BUILD)/faults/xprop.log
	@echo "xprop-sim-fault: tap_ready was unknown after reset, as it must be"
