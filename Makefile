# ----------------------------------------------------------------------
# Makefile   Build, test and sign-off entry points of pennar-jma
# ----------------------------------------------------------------------

DESIGN  := pennar_jma
BUILD   := build
THREADS ?= 8
SIGNOFF := signoff run signoff/$(DESIGN).toml

.PHONY: all help
all: help

help:
	@echo "make model           compare the reference model with floating point"
	@echo "make unit            unit testbenches of every block"
	@echo "make function        sign-off lock, design, bench, coverage and mutants"
	@echo "make place           synthesis through placed timing"
	@echo "make views           hand-off views of the routed block in build/pennar_jma/views"
	@echo "make views-release   copy the LEF and Liberty views into views/ for committing"
	@echo "make check-abstract  LEF abstract against the routed DEF and a trial top"
	@echo "make checks          floorplan, scan and slice targets, each with its fault run"
	@echo "make scan-sim        scan shift through every chain of the netlist (NETLIST=...)"
	@echo "make xprop-sim       control outputs known after every reset, RTL and netlist"
	@echo "make gate-sim        unit clock gates closed while the block idles, RTL"
	@echo "make mutant-proofs   unit proofs of the surviving control mutants (fault runs: mutant-proofs-fault)"
	@echo "make eco-layout      release 1.1: spare-cell ECO on the routed 1.0 database"
	@echo "make eco-views       release 1.1 hand-off views, shift-mode models included"
	@echo "make eco-checks      release 1.1 own checks and their fault runs"
	@echo "make compact-layout  release 1.2: the 1.1 netlist in the smaller outline"
	@echo "make compact-views   release 1.2 hand-off views, shift-mode models included"
	@echo "make compact-checks  release 1.2 own checks and their fault runs"
	@echo "make grade-layout    release 1.3: the 1.1 netlist at 625 ps in the 1.0 outline"
	@echo "make grade-views     release 1.3 hand-off views, shift-mode models included"
	@echo "make grade-checks    release 1.3 own checks and their fault runs"
	@echo "make 1.1.1-layout    release 1.1.1: synchronizer flavour ECO on the routed 1.1 database"
	@echo "make 1.2.1-layout    release 1.2.1: synchronizer flavour ECO on the routed 1.2 database"
	@echo "make 1.3.1-layout    release 1.3.1: synchronizer flavour ECO on the routed 1.3 database"
	@echo "make 1.1.1-views     release 1.1.1 hand-off views (1.2.1-views and 1.3.1-views likewise)"
	@echo "make 1.1.1-checks    release 1.1.1 own checks and their fault runs (1.2.1-checks and 1.3.1-checks likewise)"
	@echo "make erratum-bench   the bench of 1.1.1 and 1.2.1 on the 1.1 RTL"
	@echo "make release-hashes  released netlists and DEFs against runs/release_hashes.txt"
	@echo "make ci              what continuous integration runs"
	@echo "make signoff         every layout, hashes, own checks, and sign-off of 1.1.1, 1.2.1 and 1.3.1 in turn"
	@echo "make release         the same with the release bars (OLD_CONFIGURATIONS=1 adds 1.0 to 1.3)"

include tools/tools.mk
include flow/flow.mk
include flow/clock_tree.mk
include tb/bench.mk
include tb/netsim.mk
include tb/gates.mk
include tests/unit/ctl/ctl.mk
include tests/unit/regs/regs.mk
include tests/formal/formal.mk
include eco/eco.mk
include flow/compact.mk
include flow/grade.mk
include flow/erratum.mk
include flow/sync_paths.mk
-include eco/bench.mk
include erratum/bench.mk

# ----------------------------------------------------------------------
# Model and unit tests
# ----------------------------------------------------------------------

.PHONY: model unit unit-fft unit-jones unit-fit

model:
	python3 model/compare_float.py

unit-fft:
	python3 tests/unit/fft/run_unit.py

unit-jones:
	python3 tests/unit/jones/run_unit.py

unit-fit:
	python3 tests/unit/fit/run_unit.py

unit: unit-fft unit-jones unit-fit unit-ctl unit-regs

# ----------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------

.PHONY: function signoff release

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

# The layout is rebuilt to GDS, then the project's own checks and the full
# sign-off run, which takes about 47 minutes and 20 GB at four jobs; the
# sign-off runs whatever the own checks gave
SIGNOFF_JOBS ?= 4
OWN_CHECKS    = checks checks-routed checks-routed-fault check-routed check-routed-fault equiv-routed equiv-routed-fault \
                clock-tree-report clock-tree-report-fault scan-sim scan-sim-fault xprop-sim xprop-sim-fault \
                gate-sim gate-sim-fault check-abstract check-abstract-fault mutant-proofs mutant-proofs-fault

# Each later release is signed off by its own configuration: 1.1 on the
# ECO's layout, 1.2 on the compact layout, 1.3 on the grade's layout, and
# 1.1.1, 1.2.1 and 1.3.1 on the flavour ECOs of the 1.1, 1.2 and 1.3 layouts
ECO_SIGNOFF        := signoff run signoff/$(DESIGN)_eco.toml
ECO_OWN_CHECKS      = eco-checks
COMPACT_SIGNOFF    := signoff run signoff/$(DESIGN)_compact.toml
COMPACT_OWN_CHECKS  = compact-checks
GRADE_SIGNOFF      := signoff run signoff/$(DESIGN)_1600.toml
GRADE_OWN_CHECKS    = grade-checks grade-gate-sim
ERRATUM_OWN_CHECKS  = 1.1.1-checks 1.2.1-checks 1.3.1-checks erratum-bench erratum-bench-fault erratum-resets erratum-resets-netlists

# The supported releases are 1.1.1, 1.2.1 and 1.3.1. Releases 1.0, 1.1, 1.2
# and 1.3 keep the verdicts of the runs that signed them off; their layouts
# are rebuilt, compared with their hashes and checked, and
# OLD_CONFIGURATIONS=1 adds their configurations to the queue.
SUPPORTED_CONFIGURATIONS = $(DESIGN)_1_1_1 $(DESIGN)_1_2_1 $(DESIGN)_1_3_1
OLD_CONFIGURATIONS      ?=
CONFIGURATIONS           = $(SUPPORTED_CONFIGURATIONS) \
                           $(if $(OLD_CONFIGURATIONS),$(DESIGN)_1600 $(DESIGN)_eco $(DESIGN)_compact $(DESIGN))
OWN_CHECKS_ALL           = $(OWN_CHECKS) $(ECO_OWN_CHECKS) $(COMPACT_OWN_CHECKS) $(GRADE_OWN_CHECKS) $(ERRATUM_OWN_CHECKS)

# The views are built ahead of sign-off, whose rebuilt check compares them
# with the committed ones in views/, and so are the patched sources and
# their synthesis, which the later configurations read. The 1.0, 1.2 and
# 1.3 layouts are built side by side once that synthesis stands, each
# followed by the ECOs that start from it, and the released files are then
# compared with their hashes. Each sign-off run holds 13 to 15 GB of its
# own, a configuration with a [frozen] start layout the most, and two side
# by side at four jobs ran out of memory when both were at that peak, so
# the configurations run one after another at eight jobs, with the own
# checks of every layout beside them. A release run applies the release
# bars. Each run has its own log.
SIGNOFF_JOBS_EACH ?= 8

.PHONY: layouts layout-1.0 layout-1.2 layout-1.3

layout-1.0:
	$(MAKE) gds views eco-views 1.1.1-views

layout-1.2:
	$(MAKE) compact-gds compact-views 1.2.1-views

layout-1.3:
	$(MAKE) grade-gds grade-views 1.3.1-views

layouts:
	$(MAKE) eco-src eco-synth erratum-src
	$(MAKE) -j 3 layout-1.0 layout-1.2 layout-1.3

RELEASE_BARS = $(if $(filter release,$@),--release)

signoff release: layouts
	mkdir -p $(BUILD)/signoff
	@echo "configurations: $(CONFIGURATIONS)"
	status=0; start=$$(date +%s); \
	$(MAKE) release-hashes release-hashes-fault > $(BUILD)/signoff/release_hashes.log 2>&1 || status=1; \
	tail -n 2 $(BUILD)/signoff/release_hashes.log; \
	$(MAKE) -k $(OWN_CHECKS_ALL) > $(BUILD)/signoff/own_checks.log 2>&1 & checks=$$!; \
	for name in $(CONFIGURATIONS); do \
	  echo "$$(date +%H:%M) sign-off of $$name"; \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS_EACH) $(RELEASE_BARS) > $(BUILD)/signoff/$$name.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/$$name.status; \
	done; \
	wait $$checks || status=1; \
	for name in $(CONFIGURATIONS); do [ "$$(cat $(BUILD)/signoff/$$name.status)" = 0 ] || status=1; done; \
	grep -E 'as it must|pass|PASS|FAIL|Error' $(BUILD)/signoff/own_checks.log | grep -v '^ok' | tail -n 150; \
	for name in $(CONFIGURATIONS); do tail -n 3 $(BUILD)/signoff/$$name.log; done; \
	echo "$@ took $$(( ($$(date +%s) - start) / 60 )) minutes after the layouts"; \
	exit $$status

# ----------------------------------------------------------------------
# Layout targets and their own fault runs
# ----------------------------------------------------------------------

.PHONY: checks check-routed check-routed-fault

checks: check-floorplan check-floorplan-fault check-slices check-slices-fault

ROUTED_RESULTS = --connectivity $(FLOW_DIR)/routed_connectivity.txt --timing $(FLOW_DIR)/routed_timing_summary.txt \
                 --pending signoff/pending

check-routed: $(FLOW_DIR)/final.def
	python3 scripts/check_routed.py $(ROUTED_RESULTS) --drc $(FLOW_DIR)/eco_drc.rpt

# One router violation more than the routed database has must fail
check-routed-fault: $(FLOW_DIR)/final.def
	mkdir -p $(FLOW_DIR)/faults
	cp $(FLOW_DIR)/eco_drc.rpt $(FLOW_DIR)/faults/route_drc_added.rpt
	printf 'violation type: Metal Spacing\n\tsrcs: net:added\n' >> $(FLOW_DIR)/faults/route_drc_added.rpt
	python3 scripts/check_routed.py $(ROUTED_RESULTS) --drc $(FLOW_DIR)/faults/route_drc_added.rpt --expect-fail

# ----------------------------------------------------------------------
# Released files
# ----------------------------------------------------------------------

# The netlists, final DEFs and routed netlists of releases 1.0, 1.1 and 1.2
# against their hashes in runs/release_hashes.txt, which
# scripts/release_hashes.py wrote from the release run. The fault run
# compares a scratch folder in which one file has one line more, which must
# fail.
.PHONY: release-hashes release-hashes-fault

RELEASED_FILES = $(shell sed -n 's/^1\.[0-9.]* [0-9a-f]* //p' runs/release_hashes.txt)

release-hashes:
	python3 scripts/release_hashes.py check --build $(BUILD)

release-hashes-fault:
	rm -rf $(BUILD)/faults/release_hashes
	for file in $(RELEASED_FILES); do mkdir -p $(BUILD)/faults/release_hashes/$$(dirname $$file); \
	  ln -s $(abspath $(BUILD))/$$file $(BUILD)/faults/release_hashes/$$file || exit 1; done
	rm $(BUILD)/faults/release_hashes/pennar_jma/final.def
	cp $(BUILD)/pennar_jma/final.def $(BUILD)/faults/release_hashes/pennar_jma/final.def
	echo '# changed' >> $(BUILD)/faults/release_hashes/pennar_jma/final.def
	python3 scripts/release_hashes.py check --build $(BUILD)/faults/release_hashes --expect-fail

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The function checks with the mutant proofs and the layout flow run side
# by side, each followed by its part of release 1.1
.PHONY: ci ci-function ci-layout ci-compact ci-grade

ci-function:
	$(MAKE) function
	$(MAKE) mutant-proofs mutant-proofs-fault
	$(MAKE) eco-bench eco-bench-fault
	signoff run signoff/$(DESIGN)_1_1_1.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/erratum_function
	$(MAKE) erratum-bench-fault

ci-layout:
	$(MAKE) gds
	$(MAKE) checks checks-routed checks-routed-fault check-routed check-routed-fault \
	  clock-tree-report clock-tree-report-fault early equiv-routed equiv-routed-fault \
	  scan-sim scan-sim-fault xprop-sim xprop-sim-fault gate-sim gate-sim-fault \
	  views check-abstract check-abstract-fault abstract-readback picture
	$(MAKE) eco-layout
	$(MAKE) eco-equiv-routed eco-equiv-routed-fault eco-checks-routed eco-checks-routed-fault
	$(MAKE) 1.1.1-layout
	$(MAKE) 1.1.1-check-synchronizers 1.1.1-compare-gds

# The 1.2 layout through routing and its ECO stage, with the early run on
# its placed DEF, its floorplan, slice and spare checks and the routed gate
ci-compact:
	$(MAKE) compact-layout
	$(MAKE) compact-checks-placed compact-checks-routed compact-early
	$(MAKE) 1.2.1-layout
	$(MAKE) 1.2.1-check-synchronizers 1.2.1-compare-gds

# The lock, design and bench items of 1.3.1, whose design and bench are the
# 1.3 grade's, and the 1.3 layout through routing and the ECO stage, with
# the early run on its placed DEF, its floorplan, slice and spare checks and
# the routed gate, then the 1.3.1 flavour ECO with its synchronizer check
# and GDS comparison
ci-grade:
	signoff run signoff/$(DESIGN)_1_3_1.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/grade_function
	$(MAKE) grade-layout
	$(MAKE) grade-checks-placed grade-checks-routed grade-early
	$(MAKE) 1.3.1-layout
	$(MAKE) 1.3.1-check-synchronizers 1.3.1-compare-gds

# The released files are compared with their hashes once all are built
ci:
	$(MAKE) eco-src eco-synth erratum-src
	$(MAKE) -j 4 ci-function ci-layout ci-compact ci-grade
	$(MAKE) release-hashes release-hashes-fault

# ----------------------------------------------------------------------
# README pictures
# ----------------------------------------------------------------------

# The routed 1.0 and 1.2 blocks drawn at the same scale and set side by
# side, reduced to 16 colours (ImageMagick), and a window of the 1.0 grid
.PHONY: doc-picture

doc-picture: $(FLOW_DIR)/final.def flow/pennar_jma/picture.tcl
	mkdir -p doc/images
	FLOW_DEF=$< FLOW_PICTURE=$(FLOW_DIR)/readme.png FLOW_FLAVOURS='LVT RVT SLVT' FLOW_RESOLUTION=0.2 $(call draw_layout,flow/pennar_jma/picture.tcl,$(FLOW_DIR)/readme.log)
	FLOW_DEF=$(COMPACT_DIR)/final.def FLOW_PICTURE=$(COMPACT_DIR)/readme.png FLOW_FLAVOURS='LVT RVT SLVT' FLOW_RESOLUTION=0.2 \
	  $(call draw_layout,flow/pennar_jma/picture.tcl,$(COMPACT_DIR)/readme.log)
	convert $(FLOW_DIR)/readme.png -size 60x1 xc:white $(COMPACT_DIR)/readme.png -background white -gravity south +append +repage \
	  -resize 800x -colors 16 PNG8:doc/images/routed.png
	FLOW_DEF=$< FLOW_PICTURE=$(FLOW_DIR)/readme_grid.png FLOW_FLAVOURS='LVT RVT SLVT' FLOW_RESOLUTION=0.02 FLOW_AREA='80 40 104 62' $(call draw_layout,flow/pennar_jma/picture.tcl,$(FLOW_DIR)/readme_grid.log)
	convert $(FLOW_DIR)/readme_grid.png -resize 700x PNG8:doc/images/grid_bins.png
