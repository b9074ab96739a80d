# ----------------------------------------------------------------------
# grade.mk   Release 1.3: the 1.6 GHz speed grade of the 1.1 block
# ----------------------------------------------------------------------

# The grade has the function of 1.1 at a core clock of 625 ps, in the 1.0
# outline with the same pins. The same stage scripts and SDC lay it out:
# the period is the one constraint that differs, from the setting below,
# and its own settings folder follows the base settings.
GRADE_PERIOD_PS = 625
GRADE_PERIOD_NS = 0.625
GRADE_DIR      ?= $(BUILD)/$(DESIGN)_1600
GRADE_VARIANT   = flow/pennar_jma/grade_1600
GRADE_VIEWS     = views/1.3

# The layout repeats exactly only at one thread count, which is pinned
GRADE_THREADS = 4

# The grade lays out the 1.1 netlist with every stage free to take SLVT
# cells, which the placement gives back where the slack allows
GRADE_FLAVOURS = LVT RVT SLVT

GRADE_MAKE = $(MAKE) FLOW_DIR=$(GRADE_DIR) FLOW_VARIANT=$(GRADE_VARIANT) FLOW_NETLIST=$(ECO_SYNTH)/synth.v \
             RTL_FILES='$(ECO_RTL_FILES)' CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_FLAVOURS='$(GRADE_FLAVOURS)' \
             THREADS=$(GRADE_THREADS)

.PHONY: grade-floorplan grade-place grade-clock grade-route grade-layout grade-gds

grade-floorplan: eco-synth
	$(GRADE_MAKE) floorplan

grade-place: eco-synth
	$(GRADE_MAKE) place

grade-clock: eco-synth
	$(GRADE_MAKE) clock

grade-route: eco-synth
	$(GRADE_MAKE) route

grade-layout: eco-synth
	$(GRADE_MAKE) finish

grade-gds: eco-synth
	$(GRADE_MAKE) gds

# ----------------------------------------------------------------------
# Trial: the 1.1 netlist in the 1.0 outline under the grade's period
# ----------------------------------------------------------------------

GRADE_TRIAL_DIR ?= $(BUILD)/$(DESIGN)_1600_trial

GRADE_TRIAL_NETLIST ?= $(ECO_SYNTH)/synth.v

GRADE_TRIAL_MAKE = $(MAKE) FLOW_DIR=$(GRADE_TRIAL_DIR) FLOW_NETLIST=$(GRADE_TRIAL_NETLIST) RTL_FILES='$(ECO_RTL_FILES)' \
                   CLK_PERIOD_PS=$(GRADE_PERIOD_PS) THREADS=$(GRADE_THREADS)

.PHONY: grade-trial-place

grade-trial-place: eco-synth
	$(GRADE_TRIAL_MAKE) place

# ----------------------------------------------------------------------
# Hand-off views of 1.3
# ----------------------------------------------------------------------

.PHONY: grade-views grade-views-release

# The functional views at the grade's period, and the shift-mode models
grade-views: eco-synth
	$(GRADE_MAKE) views views-shift

grade-views-release: grade-views
	mkdir -p $(GRADE_VIEWS)
	$(GRADE_MAKE) RELEASE_DIR=$(GRADE_VIEWS) views-release
	cp $(addprefix $(GRADE_DIR)/views/,$(SHIFT_VIEWS)) $(GRADE_VIEWS)/

# ----------------------------------------------------------------------
# Own checks of the 1.3 layout
# ----------------------------------------------------------------------

.PHONY: grade-checks grade-checks-placed grade-checks-routed grade-early grade-clock-tree-report grade-gate-sim \
        grade-scan-sim grade-xprop-sim grade-equiv-routed grade-check-shift-views grade-gate-sim grade-check-synchronizers

GRADE_CONFIG = signoff/$(DESIGN)_1600.toml

# Floorplan, pins, macros, slices and spares on the placed DEF, each with
# its fault runs, against the 1.0 outline
grade-checks-placed: eco-synth
	$(GRADE_MAKE) checks

# Cells with the SLVT share and every region's utilization, slices and the
# floorplan again on the routed DEF, and the routed-database gate
grade-checks-routed: eco-synth
	$(GRADE_MAKE) checks-routed checks-routed-fault CHECKS_DIR=$(GRADE_DIR)/checks
	$(GRADE_MAKE) check-routed check-routed-fault

grade-early: eco-synth
	$(GRADE_MAKE) EARLY_CONFIG=$(GRADE_CONFIG) early

# On the routed database with every flavour's library and the final
# parasitics
grade-clock-tree-report: eco-synth
	$(GRADE_MAKE) CLOCK_DB=$(GRADE_DIR)/routed.odb CLOCK_PARASITICS=$(GRADE_DIR)/final.spef \
	  clock-tree-report clock-tree-report-fault

grade-scan-sim: eco-synth
	$(GRADE_MAKE) NETLIST=$(GRADE_DIR)/final.v SCAN_LISTING=$(GRADE_DIR)/scan_chains.tsv NETSIM_BUILD=$(GRADE_DIR)/netsim \
	  scan-sim scan-sim-fault

# The reset simulations of 1.1 on the grade's netlist, whose final DEF is
# taken as built
grade-xprop-sim: eco-synth eco-src
	$(MAKE) ECO_DIR=$(GRADE_DIR) ECO_SRC=$(ECO_SRC) ECO_NETSIM=$(GRADE_DIR)/netsim -o $(GRADE_DIR)/final.def \
	  eco-xprop-sim eco-xprop-sim-fault

# The routed netlist against the 1.1 RTL on the folded copy, with the 1.1
# synthesis stages as hints, and its fault run
grade-equiv-routed: eco-synth eco-src
	$(GRADE_MAKE) equiv-routed equiv-routed-fault

# The shift-mode models as built, and the model without scan_en's setup
grade-check-shift-views:
	$(MAKE) ECO_DIR=$(GRADE_DIR) ECO_RELEASE=1.3 -o $(GRADE_DIR)/final.def eco-check-shift-views

grade-checks: grade-checks-placed grade-checks-routed grade-clock-tree-report grade-scan-sim \
              grade-xprop-sim grade-equiv-routed grade-check-shift-views grade-gate-sim grade-check-synchronizers

# The unit clock gates closed while the block idles, on the 1.1 RTL and
# bench at the grade's period, with the fault run of a pipeline whose
# drain never ends
grade-gate-sim: eco-src
	$(MAKE) GATESIM_BUILD=$(GRADE_DIR)/gatesim RTL_FILES='$(ECO_RTL_FILES)' \
	  BENCH_FILES='$(ECO_SRC)/tb/jma_tb_pkg.sv $(ECO_SRC)/tb/jma_tb.sv' CLOCK_NS=$(GRADE_PERIOD_NS) gate-sim gate-sim-fault

# The register request's synchronizer flops on SLVT cells, whose
# resolution time sets the MTBF of plan section 10.7, and a copy of the
# DEF with one of them on its RVT twin, which must fail
SYNC_FLOPS_SLVT = awk '$$1 == "-" && $$2 ~ /^u_regs\.u_xreq_sync\.(meta|sync)_q/ { count++; print $$2, $$3; \
                    if ($$3 !~ /_75t_SL$$/) bad++ } END { print count " synchronizer flops, " bad + 0 " not SLVT"; exit (count != 2 || bad > 0) }'

grade-check-synchronizers:
	$(SYNC_FLOPS_SLVT) $(GRADE_DIR)/final.def
	mkdir -p $(GRADE_DIR)/faults
	sed 's/^\(    - u_regs\.u_xreq_sync\.meta_q[^ ]* SDFHx1_ASAP7_75t_\)SL /\1R /' $(GRADE_DIR)/final.def > $(GRADE_DIR)/faults/sync_rvt.def
	! $(SYNC_FLOPS_SLVT) $(GRADE_DIR)/faults/sync_rvt.def
	@echo "the synchronizer check failed on the flop on its RVT cell, as it must"
