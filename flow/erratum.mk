# ----------------------------------------------------------------------
# erratum.mk   Releases 1.1.1, 1.2.1 and 1.3.1: synchronizer flavour ECO
# ----------------------------------------------------------------------

# Each release is the routed layout of 1.1, 1.2 or 1.3 with the
# synchronizer flops of the clk domain that are still on RVT swapped in
# place to their SLVT twins. One stage script serves all three, with the
# settings folder of each; the checks read the settings of the layout that
# the release starts from.
FLAVOUR_ECO_SCRIPT  = flow/pennar_jma/flavour_eco.tcl
FLAVOUR_ECO_THREADS = 4
FLAVOUR_ECO_TABLES  = floorplan.def slice_slots.tsv slice_groups.tsv scan_chains.tsv eco_drc.rpt

R111_DIR     ?= $(BUILD)/$(DESIGN)_1_1_1
R111_BASE     = $(ECO_DIR)
R111_VARIANT  = flow/pennar_jma/erratum_1_1_1
R111_CHECKS   =
R111_VIEWS    = views/1.1.1
R111_PARENT   = eco-layout
R111_BASE_GDS = eco-gds

R121_DIR     ?= $(BUILD)/$(DESIGN)_1_2_1
R121_BASE     = $(COMPACT_DIR)
R121_VARIANT  = flow/pennar_jma/erratum_1_2_1
R121_CHECKS   = $(COMPACT_VARIANT)
R121_VIEWS    = views/1.2.1
R121_PARENT   = compact-layout
R121_BASE_GDS = compact-gds

# 1.3 has the request's flops on SLVT already, so its ECO swaps the core
# reset's first flop alone; the grade's period, flavours and settings hold
R131_DIR     ?= $(BUILD)/$(DESIGN)_1_3_1
R131_BASE     = $(GRADE_DIR)
R131_VARIANT  = flow/pennar_jma/erratum_1_3_1
R131_CHECKS   = $(GRADE_VARIANT)
R131_VIEWS    = views/1.3.1
R131_PARENT   = grade-layout
R131_BASE_GDS = grade-gds
R131_SWAPPED  = ^u_core_reset\.meta_q
R131_COUNT    = 1
R131_SETTINGS = $(wildcard $(GRADE_VARIANT)/*.tcl)
R131_FAULT    = u_core_reset\.meta_q
R131_PERIOD   = $(GRADE_PERIOD_PS)
R131_VARS     = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_FLAVOURS='$(GRADE_FLAVOURS)' FLOW_NETLIST=$(ECO_SYNTH)/synth.v

# The stage's inputs beside the start layout's final DEF: every base
# setting, the script and the release's own settings
FLAVOUR_ECO_INPUTS = $(wildcard $(SETTINGS)/*.tcl) flow/pennar_jma/setup.tcl $(wildcard flow/lib/*.tcl) $(FLAVOUR_ECO_SCRIPT) $(FLOW_SDC)

# Synchronizer flops of a routed DEF that every release puts on the given
# flavour: the register request's two and the core reset's first
SYNC_FLOPS_SWAPPED = ^(u_regs\.u_xreq_sync\.(meta|sync)_q|u_core_reset\.meta_q)
SYNC_FLOPS_COUNT   = 3

# The flops that each ECO swaps, where a release does not name its own:
# all three, which are on RVT in 1.1 and 1.2
# The synchronizer check's fault run puts a swapped flop back on RVT: the
# request's first, or the release's own where it swaps another
R111_SWAPPED ?= $(SYNC_FLOPS_SWAPPED)
R111_COUNT   ?= $(SYNC_FLOPS_COUNT)
R121_SWAPPED ?= $(SYNC_FLOPS_SWAPPED)
R121_COUNT   ?= $(SYNC_FLOPS_COUNT)
R111_FAULT   ?= u_regs\.u_xreq_sync\.meta_q
R121_FAULT   ?= u_regs\.u_xreq_sync\.meta_q

sync_flops_on = awk -v suffix='$(2)' '$$1 == "-" && $$2 ~ /$(SYNC_FLOPS_SWAPPED)/ { count++; print $$2, $$3; \
                  if ($$3 !~ ("_75t_" suffix "$$")) bad++ } \
                  END { print count + 0 " synchronizer flops, " bad + 0 " not on _75t_" suffix; exit (count != $(SYNC_FLOPS_COUNT) || bad > 0) }' $(1)

# Every component of the ECO's DEF against the start layout's: only the
# swapped flops may change, and only to their twins of that flavour
# $(call check_swap,START,FINAL,PATTERN,COUNT)
check_swap = python3 scripts/check_flavour_swap.py --start $(1) --final $(2) --cells '$(3)' --count $(4) --flavour SL

# The ECO's GDS against the start layout's, cell by cell and layer by
# layer: only the swapped flops' instances may change, to their SLVT twins
# where the DEF places them, and the twins differ from the RVT cells only
# on the SLVT implant layer (97/0 of the kit's stream map); 100/0 is the
# cells' boundary
# $(call compare_gds,START,FINAL,DEF,PATTERN,COUNT)
compare_gds = python3 scripts/compare_gds.py --start $(1) --final $(2) --def $(3) --cells '$(4)' \
                --boundary 100/0 --count $(5) --flavour SL --layers 97/0

# ----------------------------------------------------------------------
# Targets of one release
# ----------------------------------------------------------------------

# $(call erratum_release,TAG,RELEASE)
#
# The views and checks of the release's folder run with the flow's stage
# rules left out (FLOW_FROZEN), since the folder holds the start layout's
# floorplan DEF without the stamps behind it
define erratum_release

$(1)_MAKE = $$(MAKE) FLOW_DIR=$$($(1)_DIR) FLOW_VARIANT=$$($(1)_CHECKS) RTL_FILES='$$(ECO_RTL_FILES)' \
            THREADS=$$(FLAVOUR_ECO_THREADS) $$($(1)_VARS) FLOW_FROZEN=1

.PHONY: $(2)-layout $(2)-gds $(2)-views $(2)-views-release $(2)-checks $(2)-checks-routed $(2)-checks-routed-fault \
        $(2)-check-routed $(2)-clock-tree-report $(2)-scan-sim $(2)-xprop-sim $(2)-equiv-routed $(2)-check-shift-views \
        $(2)-check-synchronizers $(2)-sync-paths $(2)-sync-mtbf $(2)-compare-gds

ifneq ($$(FLOW_DIR),$$($(1)_DIR))
$$($(1)_DIR)/flavour_eco.stamp: $$($(1)_BASE)/final.def $$(FLAVOUR_ECO_INPUTS) $$(wildcard $$($(1)_VARIANT)/*.tcl) $$($(1)_SETTINGS) \
                                flow-inputs
	$$(call content_stamp,$$($(1)_BASE)/final.def $$(FLAVOUR_ECO_INPUTS) $$(wildcard $$($(1)_VARIANT)/*.tcl) $$($(1)_SETTINGS),$$(if \
	  $$($(1)_PERIOD), period $$($(1)_PERIOD)))

# The start layout's tables hold, since no cell moves; its router report
# stands for the wires, which the stage leaves as they are
$$($(1)_DIR)/final.def: THREADS = $$(FLAVOUR_ECO_THREADS)
$$($(1)_DIR)/final.def: $$($(1)_DIR)/flavour_eco.stamp
	rm -rf $$($(1)_DIR)/views $$($(1)_DIR)/stages
	rm -f $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef
	cp $$(addprefix $$($(1)_BASE)/,$$(FLAVOUR_ECO_TABLES)) $$($(1)_DIR)/
	if [ -f $$($(1)_BASE)/metal_eco_edits.tsv ]; then cp $$($(1)_BASE)/metal_eco_edits.tsv $$($(1)_DIR)/; fi
	cp -r $$(ECO_SYNTH)/stages $$($(1)_DIR)/stages
	FLOW_BUILD=$$($(1)_DIR) FLOW_BASE=$$($(1)_BASE) FLOW_VARIANT=$$($(1)_VARIANT) \
	  $$(if $$($(1)_PERIOD),JMA_CLK_PERIOD_PS=$$($(1)_PERIOD)) \
	  $$(call run_layout,$$(FLAVOUR_ECO_SCRIPT),$$($(1)_DIR)/flavour_eco.log)
	@grep "^flavour eco:" $$($(1)_DIR)/flavour_eco.log
	@cat $$($(1)_DIR)/routed_timing_summary.txt
endif

$(2)-layout: $$($(1)_PARENT)
	$$(MAKE) $$($(1)_DIR)/final.def

$(2)-gds: $(2)-layout
	$$($(1)_MAKE) $$($(1)_DIR)/final.gds

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

$(2)-views: $(2)-gds
	$$($(1)_MAKE) views views-shift

$(2)-views-release: $(2)-views
	mkdir -p $$($(1)_VIEWS)
	$$($(1)_MAKE) RELEASE_DIR=$$($(1)_VIEWS) views-release
	cp $$(addprefix $$($(1)_DIR)/views/,$$(SHIFT_VIEWS)) $$($(1)_VIEWS)/

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

# Cells, regions, slices, floorplan, pins and spares on the routed DEF, with
# the start layout's settings and, after the 1.1 ECO, its spare edits
$(2)-checks-routed:
	if [ -f $$($(1)_DIR)/metal_eco_edits.tsv ]; then \
	  $$(MAKE) ECO_DIR=$$($(1)_DIR) ECO_SRC=$$(ECO_SRC) ECO_SYNTH=$$(ECO_SYNTH) -o $$($(1)_DIR)/final.def \
	    eco-checks-routed eco-checks-routed-fault || exit 1; \
	  $$($(1)_MAKE) CHECKS_DIR=$$($(1)_DIR)/checks checks-routed-fault; \
	else \
	  $$($(1)_MAKE) CHECKS_DIR=$$($(1)_DIR)/checks checks-routed checks-routed-fault; \
	fi

# Router markers, connectivity and the routed timing summary
$(2)-check-routed:
	$$($(1)_MAKE) check-routed check-routed-fault

# Every corner, on the routed database with its final parasitics
$(2)-clock-tree-report:
	$$($(1)_MAKE) CLOCK_DB=$$($(1)_DIR)/routed.odb CLOCK_PARASITICS=$$($(1)_DIR)/final.spef FLOW_FLAVOURS='LVT RVT SLVT' \
	  clock-tree-report clock-tree-report-fault

# The start layout's chains, all 16, through the routed netlist
$(2)-scan-sim:
	$$($(1)_MAKE) NETLIST=$$($(1)_DIR)/final.v SCAN_LISTING=$$($(1)_DIR)/scan_chains.tsv NETSIM_BUILD=$$($(1)_DIR)/netsim \
	  scan-sim scan-sim-fault

# Control outputs after every reset, 1.1 RTL and the routed netlist
$(2)-xprop-sim: eco-src
	$$(MAKE) ECO_DIR=$$($(1)_DIR) ECO_SRC=$$(ECO_SRC) ECO_NETSIM=$$($(1)_DIR)/netsim -o $$($(1)_DIR)/final.def \
	  eco-xprop-sim eco-xprop-sim-fault

# The routed netlist against the 1.1 RTL on the folded copy, with the 1.1
# synthesis stages as hints
$(2)-equiv-routed: eco-src eco-synth
	$$($(1)_MAKE) equiv-routed equiv-routed-fault

$(2)-check-shift-views:
	$$(MAKE) ECO_DIR=$$($(1)_DIR) ECO_RELEASE=$(2) -o $$($(1)_DIR)/final.def eco-check-shift-views

# The swapped flops on SLVT cells, which set the MTBF of the plan's
# synchronizer table, and a copy of the DEF with one flop that the release
# swaps back on its RVT twin, which must fail
$(2)-check-synchronizers:
	$$(call sync_flops_on,$$($(1)_DIR)/final.def,SL)
	mkdir -p $$($(1)_DIR)/faults
	sed 's/^\(    - $$($(1)_FAULT)[^ ]* SDFHx1_ASAP7_75t_\)SL /\1R /' $$($(1)_DIR)/final.def > $$($(1)_DIR)/faults/sync_rvt.def
	! cmp -s $$($(1)_DIR)/final.def $$($(1)_DIR)/faults/sync_rvt.def
	! $$(call sync_flops_on,$$($(1)_DIR)/faults/sync_rvt.def,SL)
	@echo "the synchronizer check of $(2) failed on $$(subst \,,$$($(1)_FAULT)) on its RVT cell, as it must"
	$$(call check_swap,$$($(1)_BASE)/final.def,$$($(1)_DIR)/final.def,$$($(1)_SWAPPED),$$($(1)_COUNT))
	sed 's/^\(    - u_port\.u_xack_sync\.meta_q[^ ]* SDFHx1_ASAP7_75t_\)R /\1SL /' $$($(1)_DIR)/final.def > $$($(1)_DIR)/faults/other_swapped.def
	$$(call check_swap,$$($(1)_BASE)/final.def,$$($(1)_DIR)/faults/other_swapped.def,$$($(1)_SWAPPED),$$($(1)_COUNT)) \
	  > $$($(1)_DIR)/faults/other_swapped.log; test $$$$? -eq 1
	grep "^FAIL u_port.u_xack_sync.meta_q.* not one of the synchronizer flops" $$($(1)_DIR)/faults/other_swapped.log
	@echo "the swap check of $(2) failed on the acknowledge's flop swapped as well, as it must"

# The GDS against the start layout's, and a copy with one Metal2 power
# rail of the top cell shifted by 9 nm, which must fail
$(2)-compare-gds: $(2)-gds
	$$(MAKE) $$($(1)_BASE_GDS)
	$$(call compare_gds,$$($(1)_BASE)/final.gds,$$($(1)_DIR)/final.gds,$$($(1)_DIR)/final.def,$$($(1)_SWAPPED),$$($(1)_COUNT))
	mkdir -p $$($(1)_DIR)/faults
	python3 scripts/gds_fault.py --input $$($(1)_DIR)/final.gds --output $$($(1)_DIR)/faults/moved_rail.gds --layer 20/0 --dx 36
	$$(call compare_gds,$$($(1)_BASE)/final.gds,$$($(1)_DIR)/faults/moved_rail.gds,$$($(1)_DIR)/final.def,$$($(1)_SWAPPED),$$($(1)_COUNT)) \
	  --expect-fail
	@echo "the GDS comparison of $(2) failed on the shifted rail, as it must"

# The synchronizer paths before and after, one corner and mode a session,
# and the MTBF of every synchronizer after, which must meet the plan's
# requirement, and before, which must not
$(2)-sync-paths:
	$$(MAKE) $$($(1)_VARS) SYNC_DB_DIR=$$($(1)_BASE) SYNC_PATHS_DIR=$$($(1)_DIR)/sync_paths_before sync-paths
	$$(MAKE) $$($(1)_VARS) SYNC_DB_DIR=$$($(1)_DIR) SYNC_PATHS_DIR=$$($(1)_DIR)/sync_paths_after sync-paths

$(2)-sync-mtbf: $(2)-sync-paths
	python3 scripts/sync_mtbf.py --check $(2)=$$($(1)_DIR)/sync_paths_after/sync_paths.tsv
	python3 scripts/sync_mtbf.py --check --expect-fail start=$$($(1)_DIR)/sync_paths_before/sync_paths.tsv

$(2)-checks: $(2)-checks-routed $(2)-check-routed $(2)-clock-tree-report $(2)-scan-sim $(2)-xprop-sim \
             $(2)-equiv-routed $(2)-check-shift-views $(2)-check-synchronizers $(2)-sync-mtbf $(2)-compare-gds

endef

$(eval $(call erratum_release,R111,1.1.1))
$(eval $(call erratum_release,R121,1.2.1))
$(eval $(call erratum_release,R131,1.3.1))
