# ----------------------------------------------------------------------
# flow.mk   Synthesis and layout stages of pennar_jma
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

# A scratch run of one unit names its top, folder, files, constraints and
# core, such as FLOW_TOP=jma_fft_pipe FLOW_DIR=build/scratch/fft
# FLOW_CORE="207.36 129.6"; "0 0" sizes the core from the netlist
FLOW_TOP   ?= $(DESIGN)
FLOW_DIR   ?= $(BUILD)/$(DESIGN)
FLOW_SDC   ?= constraints/pennar_jma_func.sdc
SHIFT_SDC  ?= constraints/pennar_jma_shift.sdc
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# A layout of a later release names the folder of its own settings, which
# the stage scripts read after the base ones, and may start from a given
# netlist (with its synthesis stages beside it) in place of synthesis
FLOW_VARIANT ?=
FLOW_NETLIST ?=

# A speed grade sets the core clock's period in ps, which the functional
# SDC reads; empty keeps the SDC's own period
CLK_PERIOD_PS ?=
ifneq ($(CLK_PERIOD_PS),)
export JMA_CLK_PERIOD_PS = $(CLK_PERIOD_PS)
endif

export FLOW_TOP
export FLOW_SDC
export FLOW_VARIANT
export FLOW_BUILD   = $(FLOW_DIR)
export FLOW_THREADS = $(THREADS)
export FLOW_CORE
export FLOW_FLAVOURS

VARIANT_SETTINGS = $(if $(FLOW_VARIANT),$(sort $(wildcard $(FLOW_VARIANT)/*.tcl)))
CHECK_SETTINGS = $(addprefix --settings $(SETTINGS)/,floorplan.tcl scan.tcl place.tcl) $(addprefix --settings ,$(VARIANT_SETTINGS))
CHECK_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram7_64x21.lef fakeram7_64x28.lef fakeram7_128x64.lef)

SETTINGS       = flow/pennar_jma/settings
SYNTH_SETTINGS = $(SETTINGS)/libraries.tcl $(SETTINGS)/synth.tcl
FLOW_SETTINGS  = $(wildcard $(SETTINGS)/*.tcl) flow/pennar_jma/setup.tcl $(wildcard flow/lib/*.tcl) $(VARIANT_SETTINGS)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs and settings and is rewritten
# only when that hash changes, so a stage is redone on new content, never on
# a new date. Each make writes its own scratch copy, since sub-makes
# side by side may stamp the same stage.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; ( sha256sum $(1); echo "$(FLOW_TOP) $(FLOW_CORE) $(2)$(STAMP_PERIOD)" ) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

.PHONY: flow-inputs
flow-inputs:

# A folder that an ECO stage fills from another layout (FLOW_FROZEN=1)
# holds that layout's final and floorplan DEFs without the stamps behind
# them, so it gets no stage rules: make would otherwise walk the missing
# stamps, run synthesis and the floorplan again there and rebuild every
# view and GDS on each call
FLOW_FROZEN ?=
ifeq ($(FLOW_FROZEN),)

# A grade's period joins the stamps of its own stages only, so that a
# grade's make never finds a released stage out of date
FLOW_STAMPS = $(addprefix $(FLOW_DIR)/,synth.stamp floorplan.stamp slice.stamp place.stamp clock.stamp route.stamp eco.stamp finish.stamp)
$(FLOW_STAMPS): private STAMP_PERIOD = $(if $(CLK_PERIOD_PS), period $(CLK_PERIOD_PS))

$(FLOW_DIR)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(SYNTH_SETTINGS) flow-inputs
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(SYNTH_SETTINGS))

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v flow/pennar_jma/floorplan.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/synth.v flow/pennar_jma/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/slice.stamp: $(FLOW_DIR)/floorplan.def flow/pennar_jma/slice.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/floorplan.def flow/pennar_jma/slice.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/slice.def flow/pennar_jma/place.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/slice.def flow/pennar_jma/place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/clock.stamp: $(FLOW_DIR)/placed.def flow/pennar_jma/clock.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/placed.def flow/pennar_jma/clock.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/clock.def flow/pennar_jma/route.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/clock.def flow/pennar_jma/route.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/detailed.def flow/pennar_jma/eco.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/detailed.def flow/pennar_jma/eco.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/eco.def flow/pennar_jma/finish.tcl $(FLOW_SETTINGS) flow-inputs
	$(call content_stamp,$(FLOW_DIR)/eco.def flow/pennar_jma/finish.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan slice place clock route eco finish gds

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.def
slice: $(FLOW_DIR)/slice.def
place: $(FLOW_DIR)/placed.def
clock: $(FLOW_DIR)/clock.def
route: $(FLOW_DIR)/detailed.def
eco: $(FLOW_DIR)/eco.def
finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

ifeq ($(FLOW_NETLIST),)
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files (design.json)"; exit 1; }
	rm -rf $(FLOW_DIR)/stages
	unset FLOW_FLAVOURS; $(call synthesize,$(FLOW_TOP),$(FLOW_DIR),$(FLOW_SDC),$(RTL_FILES))
	@grep -h "FLOW-040" $(FLOW_DIR)/synth.log
else
# The given netlist is copied only when its content differs, so that the
# stages behind it keep their stamps
$(FLOW_DIR)/synth.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	if ! cmp -s $< $@; then rm -rf $(@D)/stages; cp -r $(<D)/stages $(@D)/stages; cp $< $@; fi
endif

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.stamp
	$(call run_layout,flow/pennar_jma/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/slice.def: $(FLOW_DIR)/slice.stamp
	$(call run_layout,flow/pennar_jma/slice.tcl,$(FLOW_DIR)/slice.log)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/place.stamp
	$(call run_layout,flow/pennar_jma/place.tcl,$(FLOW_DIR)/place.log)
	@cat $(FLOW_DIR)/placed_timing_summary.txt

$(FLOW_DIR)/clock.def: $(FLOW_DIR)/clock.stamp
	$(call run_layout,flow/pennar_jma/clock.tcl,$(FLOW_DIR)/clock.log)
	@cat $(FLOW_DIR)/clock_timing_summary.txt

$(FLOW_DIR)/detailed.def: $(FLOW_DIR)/route.stamp
	$(call run_layout,flow/pennar_jma/route.tcl,$(FLOW_DIR)/route.log)
	@cat $(FLOW_DIR)/global_route_timing_summary.txt $(FLOW_DIR)/repaired_timing_summary.txt $(FLOW_DIR)/detailed_timing_summary.txt

$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.stamp
	$(call run_layout,flow/pennar_jma/eco.tcl,$(FLOW_DIR)/eco.log)
	@cat $(FLOW_DIR)/eco_timing_summary.txt

$(FLOW_DIR)/final.def: $(FLOW_DIR)/finish.stamp
	$(call run_layout,flow/pennar_jma/finish.tcl,$(FLOW_DIR)/finish.log)
	@cat $(FLOW_DIR)/routed_timing_summary.txt

endif

# The cells' GDS is merged under the routed DEF by the open layout viewer,
# with a run-time copy of the kit's technology file whose LEF paths would
# otherwise count from the DEF's folder. The SRAMs have no GDS.
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x21.lef fakeram7_64x28.lef fakeram7_128x64.lef)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	sed 's|<lef-files>[^<]*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(FLOW_DIR)/final.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$< -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/final.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)" \
	  -r $(or $(FLOW_HOME),/opt/orfs/flow)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Liberty at SS, TT and FF, each written in a session of its own, and the
# LEF abstract. The writer's files stand in raw/ and scripts/finish_*.py
# finish them. The netlist, SPEF, GDS and SDC are copied beside them.
VIEW_DIR      = $(FLOW_DIR)/views
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RELEASE_VIEWS = $(FLOW_TOP).lef $(FLOW_TOP)_slow.lib $(FLOW_TOP)_typical.lib $(FLOW_TOP)_fast.lib
RELEASE_DIR   = views

.PHONY: views views-release
.PRECIOUS: $(VIEW_DIR)/raw/$(FLOW_TOP)_%.lib

# A grade's views take its period as the SDC's own, so that a top that
# sets no variable times the block at the grade's clock
VIEW_PERIOD = $(if $(CLK_PERIOD_PS),sed 's/^  set clk_period 709$$/  set clk_period $(CLK_PERIOD_PS)/',cat)

$(VIEW_DIR)/view.sdc: $(FLOW_SDC) $(FLOW_DIR)/final.def
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FLOW_SDC) | $(VIEW_PERIOD) > $@
	! grep -q 'set_driving_cell' $@
	$(if $(CLK_PERIOD_PS),grep -q '^  set clk_period $(CLK_PERIOD_PS)$$' $@)

$(VIEW_DIR)/raw/$(FLOW_TOP)_%.lib: $(VIEW_DIR)/view.sdc $(FLOW_DIR)/final.def flow/pennar_jma/views.tcl
	FLOW_VIEW_MODE=func FLOW_VIEW_CORNER=$* $(call run_layout,flow/pennar_jma/views.tcl,$(VIEW_DIR)/views_$*.log)

VIEW_CORNER_slow    = SS
VIEW_CORNER_typical = TT
VIEW_CORNER_fast    = FF

$(VIEW_DIR)/$(FLOW_TOP)_%.lib: $(VIEW_DIR)/raw/$(FLOW_TOP)_%.lib scripts/finish_liberty.py
	python3 scripts/finish_liberty.py --liberty $< --corner $(VIEW_CORNER_$*) --output $@

$(VIEW_DIR)/raw/$(FLOW_TOP).lef $(VIEW_DIR)/raw/supply_layer_shapes.tsv &: $(FLOW_DIR)/final.def flow/pennar_jma/abstract.tcl
	mkdir -p $(VIEW_DIR)/raw
	$(call run_layout,flow/pennar_jma/abstract.tcl,$(VIEW_DIR)/abstract.log)

$(VIEW_DIR)/$(FLOW_TOP).lef: $(VIEW_DIR)/raw/$(FLOW_TOP).lef $(VIEW_DIR)/raw/supply_layer_shapes.tsv scripts/finish_abstract.py scripts/lef_shapes.py
	python3 scripts/finish_abstract.py --lef $< --tech-lef $(TECH_LEF) \
	  --supply-layer-shapes $(VIEW_DIR)/raw/supply_layer_shapes.tsv --output $@

views: $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) $(FLOW_DIR)/final.gds
	cp $(FLOW_DIR)/final.v $(VIEW_DIR)/$(FLOW_TOP).v
	cp $(FLOW_DIR)/final.spef $(VIEW_DIR)/$(FLOW_TOP).spef
	cp $(FLOW_DIR)/final.gds $(VIEW_DIR)/$(FLOW_TOP).gds
	$(VIEW_PERIOD) $(FLOW_SDC) > $(VIEW_DIR)/$(notdir $(FLOW_SDC))
	cp $(SHIFT_SDC) $(VIEW_DIR)/
	@ls -l $(VIEW_DIR)

# The LEF and Liberty views are committed in views/, and sign-off's rebuilt
# check compares them with a fresh build
views-release: views
	mkdir -p $(RELEASE_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) $(RELEASE_DIR)/

# Shift-mode models at SS and FF from the shift SDC, which the functional
# views and their release leave out
SHIFT_VIEWS = $(FLOW_TOP)_shift_slow.lib $(FLOW_TOP)_shift_fast.lib

.PHONY: views-shift check-shift-views check-shift-views-fault

$(VIEW_DIR)/view_shift.sdc: $(SHIFT_SDC) $(FLOW_DIR)/final.def
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SHIFT_SDC) > $@
	! grep -q 'set_driving_cell' $@

# The shorter stem wins over the functional rules above
$(VIEW_DIR)/raw/$(FLOW_TOP)_shift_%.lib $(VIEW_DIR)/$(FLOW_TOP)_shift_%_scan_en.tsv: $(VIEW_DIR)/view_shift.sdc $(FLOW_DIR)/final.def flow/pennar_jma/views.tcl
	FLOW_VIEW_MODE=shift FLOW_VIEW_CORNER=$* $(call run_layout,flow/pennar_jma/views.tcl,$(VIEW_DIR)/views_shift_$*.log)

$(VIEW_DIR)/$(FLOW_TOP)_shift_%.lib: $(VIEW_DIR)/raw/$(FLOW_TOP)_shift_%.lib scripts/finish_liberty.py
	python3 scripts/finish_liberty.py --liberty $< --corner $(VIEW_CORNER_$*) --mode shift --output $@

views-shift: $(addprefix $(VIEW_DIR)/,$(SHIFT_VIEWS))

CHECK_SHIFT_VIEW = python3 scripts/check_shift_liberty.py
SHIFT_REACH      = $(FLOW_TOP)_shift_slow_scan_en.tsv $(FLOW_TOP)_shift_fast_scan_en.tsv

check-shift-views: $(addprefix $(VIEW_DIR)/,$(SHIFT_VIEWS) $(SHIFT_REACH))
	$(CHECK_SHIFT_VIEW) --liberty $(VIEW_DIR)/$(FLOW_TOP)_shift_slow.lib --corner SS --reach $(VIEW_DIR)/$(FLOW_TOP)_shift_slow_scan_en.tsv
	$(CHECK_SHIFT_VIEW) --liberty $(VIEW_DIR)/$(FLOW_TOP)_shift_fast.lib --corner FF --reach $(VIEW_DIR)/$(FLOW_TOP)_shift_fast_scan_en.tsv

# Scratch copies of the SS model without the setup arc of scan_en against
# reg_clk and without the clock-to-output arcs of scan_out[15], and a reach
# table with one chain 15 flop short of its hold check, must each fail
DROP_ARC = awk -v port='$(1)' -v clock='$(2)' -v kind='$(3)' \
	     '/^    pin\(/ { pin = $$0 } \
	      /^      timing\(\) \{$$/ { group = $$0 "\n"; inside = 1; next } \
	      inside { group = group $$0 "\n"; if ($$0 ~ /^      \}$$/) { inside = 0; \
	        if (!(index(pin, "\"" port "\"") && index(group, "related_pin : \"" clock "\"") && index(group, "timing_type : " kind ";"))) printf "%s", group }; next } \
	      { print }'

check-shift-views-fault: $(addprefix $(VIEW_DIR)/,$(SHIFT_VIEWS) $(SHIFT_REACH))
	mkdir -p $(VIEW_DIR)/faults
	$(call DROP_ARC,scan_en,reg_clk,setup_rising) $(VIEW_DIR)/$(FLOW_TOP)_shift_slow.lib > $(VIEW_DIR)/faults/scan_en_setup.lib
	$(CHECK_SHIFT_VIEW) --liberty $(VIEW_DIR)/faults/scan_en_setup.lib --corner SS --reach $(VIEW_DIR)/$(FLOW_TOP)_shift_slow_scan_en.tsv \
	  > $(VIEW_DIR)/faults/scan_en_setup.log; test $$? -eq 1
	grep "^FAIL scan_en: no setup_rising arc against reg_clk" $(VIEW_DIR)/faults/scan_en_setup.log

	$(call DROP_ARC,scan_out[15],reg_clk,rising_edge) $(VIEW_DIR)/$(FLOW_TOP)_shift_slow.lib > $(VIEW_DIR)/faults/scan_out_delay.lib
	$(CHECK_SHIFT_VIEW) --liberty $(VIEW_DIR)/faults/scan_out_delay.lib --corner SS --reach $(VIEW_DIR)/$(FLOW_TOP)_shift_slow_scan_en.tsv \
	  > $(VIEW_DIR)/faults/scan_out_delay.log; test $$? -eq 1
	grep "^FAIL scan_out\[15\]: no rising_edge arc against reg_clk" $(VIEW_DIR)/faults/scan_out_delay.log

	awk -F '\t' -v OFS='\t' '$$1 == "SDFH" && $$3 == "reg_clk" { $$6 = $$6 - 1 } { print }' \
	  $(VIEW_DIR)/$(FLOW_TOP)_shift_slow_scan_en.tsv > $(VIEW_DIR)/faults/scan_en_reach.tsv
	$(CHECK_SHIFT_VIEW) --liberty $(VIEW_DIR)/$(FLOW_TOP)_shift_slow.lib --corner SS --reach $(VIEW_DIR)/faults/scan_en_reach.tsv \
	  > $(VIEW_DIR)/faults/scan_en_reach.log; test $$? -eq 1
	grep "^FAIL scan_en reaches 82 SE pins of SDFH flops on reg_clk, 81 with a hold check" $(VIEW_DIR)/faults/scan_en_reach.log
	@echo "the shift model check failed on each faulty copy, as it must"

# ----------------------------------------------------------------------
# Check of the abstract
# ----------------------------------------------------------------------

.PHONY: check-abstract check-abstract-fault abstract-readback

CHECK_ABSTRACT = python3 scripts/check_abstract.py --def $(FLOW_DIR)/final.def --tech-lef $(TECH_LEF)

# $(call route_trial_top,ABSTRACT,FOLDER): a top that routes a wire to every
# signal pin and lays its own M9 straps on the block's
route_trial_top = FLOW_ABSTRACT=$(1) FLOW_TRIAL=$(2) $(call run_layout,flow/pennar_jma/abstract_trial.tcl,$(2).log)

check-abstract: $(VIEW_DIR)/$(FLOW_TOP).lef flow/pennar_jma/abstract_trial.tcl
	$(CHECK_ABSTRACT) --lef $<
	$(call route_trial_top,$<,$(VIEW_DIR)/trial)
	@grep "^trial top" $(VIEW_DIR)/trial.log

# The writer's own abstract, with M9 and the pins under obstructions, must
# fail, the trial top on the shorts of its straps too, and so must scratch
# copies of the finished one with an obstruction over tap_data[25], with
# M8 left open, and with the width cut by 0.1 um
check-abstract-fault: $(VIEW_DIR)/$(FLOW_TOP).lef flow/pennar_jma/abstract_trial.tcl
	mkdir -p $(VIEW_DIR)/faults
	$(CHECK_ABSTRACT) --lef $(VIEW_DIR)/raw/$(FLOW_TOP).lef > $(VIEW_DIR)/faults/writer.log; test $$? -eq 1
	grep -E "^FAIL [0-9]+ supply pin shapes, [1-9][0-9]* under an obstruction" $(VIEW_DIR)/faults/writer.log
	grep -E "^FAIL [0-9]+ signal pin shapes, [1-9][0-9]* covered by an obstruction" $(VIEW_DIR)/faults/writer.log
	! $(call route_trial_top,$(VIEW_DIR)/raw/$(FLOW_TOP).lef,$(VIEW_DIR)/faults/trial)
	grep -E "^trial top: .*, [1-9][0-9]* router violations" $(VIEW_DIR)/faults/trial.log
	grep -A2 "violation type: Short" $(VIEW_DIR)/faults/trial/drc.rpt | grep -m1 "on Layer M9"

	awk '/^  PIN tap_data\[25\]$$/ { pin = 1 } /^  END tap_data\[25\]$$/ { pin = 0 } pin && /RECT/ { rect = $$0 } \
	     /^  OBS$$/ { print; print "    LAYER M4 ;"; print rect; next } { print }' \
	  $< > $(VIEW_DIR)/faults/pin_covered.lef
	$(CHECK_ABSTRACT) --lef $(VIEW_DIR)/faults/pin_covered.lef > $(VIEW_DIR)/faults/pin_covered.log; test $$? -eq 1
	grep -E "^FAIL [0-9]+ signal pin shapes, 1 covered by an obstruction on their own layer \(tap_data\[25\] on M4\)" $(VIEW_DIR)/faults/pin_covered.log

	awk '/^    LAYER / { skip = ($$2 == "M8") } !skip { print }' $< > $(VIEW_DIR)/faults/m8_open.lef
	$(CHECK_ABSTRACT) --lef $(VIEW_DIR)/faults/m8_open.lef > $(VIEW_DIR)/faults/m8_open.log; test $$? -eq 1
	grep "^FAIL M8 blocked over the die" $(VIEW_DIR)/faults/m8_open.log

	awk '$$1 == "SIZE" { $$2 = $$2 - 0.1; $$0 = "  " $$0 } { print }' $< > $(VIEW_DIR)/faults/narrow.lef
	$(CHECK_ABSTRACT) --lef $(VIEW_DIR)/faults/narrow.lef > $(VIEW_DIR)/faults/narrow.log; test $$? -eq 1
	grep -E "^FAIL size [0-9.]+ x [0-9.]+ at origin 0 0, the DEF's die" $(VIEW_DIR)/faults/narrow.log
	@echo "the abstract check failed on each faulty copy, as it must"

# The finished abstract read back as a macro, with its pins and
# obstructions by layer
abstract-readback: $(VIEW_DIR)/$(FLOW_TOP).lef flow/pennar_jma/abstract_readback.tcl
	FLOW_ABSTRACT=$< FLOW_READBACK=$(VIEW_DIR)/abstract_readback.txt \
	  $(call run_layout,flow/pennar_jma/abstract_readback.tcl,$(VIEW_DIR)/abstract_readback.log)
	@cat $(VIEW_DIR)/abstract_readback.txt

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fault check-slices check-slices-fault early

check-floorplan: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $< --start $(FLOW_DIR)/floorplan.def $(CHECK_SETTINGS) $(CHECK_LEFS)

# A scratch copy of the placed DEF with one tap input pin moved to the
# middle of the north edge must fail the check on that pin
MOVE_TAP_PIN = awk '/^DIEAREA/ { east = $$7 / 2; north = $$8 - 42 } \
	     /- tap_data\[25\] \+ NET/ { moving = 1 } \
	     moving && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " east " " north " )"); moving = 0 } \
	     { print }'

# A second copy with every other scan flop mirrored north to south must
# fail on the hops between chain neighbours
MIRROR_SCAN_FLOPS = awk '/^DIEAREA/ { north = $$8 } \
	     /^ *- .* SDFH.* \+ (PLACED|FIRM) \(/ && flops++ % 2 == 0 { match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); \
	       split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	       $$0 = substr($$0, 1, RSTART - 1) "( " at[1] " " north - at[2] - 270 " )" substr($$0, RSTART + RLENGTH) } \
	     { print }'

# A third with one spare gate input taken off its tie cell must fail on the
# spare cells
OPEN_SPARE_INPUT = sed 's/ ( spare_jones_00_nand2_0 A )//'

# A fourth with the scan enable's root buffer made an inverter must fail
# on the inverted enable, and a fifth with one scan input's load buffer
# made an inverter on the chain that it breaks
INVERT_SCAN_ENABLE = sed 's/^\(    - scan_en_buffer_root \)BUF[^ ]*/\1INVx4_ASAP7_75t_R/'
INVERT_SCAN_HOP = awk '!done && /_SI_scan_load_buffer BUFx2_ASAP7_75t_L / { sub(/BUFx2_ASAP7_75t_L/, "INVx2_ASAP7_75t_L"); done = 1 } { print }'

check-floorplan-fault: $(FLOW_DIR)/placed.def
	mkdir -p $(FLOW_DIR)/faults
	$(MOVE_TAP_PIN) $< > $(FLOW_DIR)/faults/pin_moved.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/faults/pin_moved.def --start $(FLOW_DIR)/floorplan.def $(CHECK_SETTINGS) $(CHECK_LEFS) \
	  > $(FLOW_DIR)/faults/pin_moved.log; test $$? -eq 1
	grep "FAIL pin sides.*tap_data\[25\] on the north edge" $(FLOW_DIR)/faults/pin_moved.log
	@echo "the floorplan check failed on the moved pin, as it must"
	$(MIRROR_SCAN_FLOPS) $< > $(FLOW_DIR)/faults/scan_scattered.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/faults/scan_scattered.def --start $(FLOW_DIR)/floorplan.def $(CHECK_SETTINGS) $(CHECK_LEFS) \
	  > $(FLOW_DIR)/faults/scan_scattered.log; test $$? -eq 1
	grep "FAIL chain 0: mean hop" $(FLOW_DIR)/faults/scan_scattered.log
	@echo "the floorplan check failed on the scattered chain neighbours, as it must"
	$(OPEN_SPARE_INPUT) $< > $(FLOW_DIR)/faults/spare_open.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/faults/spare_open.def --start $(FLOW_DIR)/floorplan.def $(CHECK_SETTINGS) $(CHECK_LEFS) \
	  > $(FLOW_DIR)/faults/spare_open.log; test $$? -eq 1
	grep "FAIL spare inputs.*spare_jones_00_nand2_0/A open" $(FLOW_DIR)/faults/spare_open.log
	@echo "the floorplan check failed on the open spare input, as it must"
	$(INVERT_SCAN_ENABLE) $< > $(FLOW_DIR)/faults/scan_enable_inverted.def
	grep -q '^    - scan_en_buffer_root INVx4_ASAP7_75t_R' $(FLOW_DIR)/faults/scan_enable_inverted.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/faults/scan_enable_inverted.def --start $(FLOW_DIR)/floorplan.def \
	  $(CHECK_SETTINGS) $(CHECK_LEFS) > $(FLOW_DIR)/faults/scan_enable_inverted.log; test $$? -eq 1
	grep "FAIL scan_en reaches 0 of .* scan flops through buffers and inverter pairs, [1-9][0-9]* inverted" \
	  $(FLOW_DIR)/faults/scan_enable_inverted.log
	@echo "the floorplan check failed on the inverted scan enable, as it must"
	$(INVERT_SCAN_HOP) $< > $(FLOW_DIR)/faults/scan_hop_inverted.def
	grep -q '_SI_scan_load_buffer INVx2_ASAP7_75t_L ' $(FLOW_DIR)/faults/scan_hop_inverted.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/faults/scan_hop_inverted.def --start $(FLOW_DIR)/floorplan.def \
	  $(CHECK_SETTINGS) $(CHECK_LEFS) > $(FLOW_DIR)/faults/scan_hop_inverted.log; test $$? -eq 1
	grep "FAIL every scan flop in exactly one chain" $(FLOW_DIR)/faults/scan_hop_inverted.log
	@echo "the floorplan check failed on the inverted scan hop, as it must"

check-slices: $(FLOW_DIR)/placed.def
	python3 scripts/check_slices.py --def $< --slots $(FLOW_DIR)/slice_slots.tsv --groups $(FLOW_DIR)/slice_groups.tsv $(CHECK_LEFS)

# The same with two registers of one slice swapped must fail
check-slices-fault: $(FLOW_DIR)/placed.def
	python3 scripts/check_slices.py --def $< --slots $(FLOW_DIR)/slice_slots.tsv --groups $(FLOW_DIR)/slice_groups.tsv $(CHECK_LEFS) \
	  --swap-first --expect-fail

EARLY_CONFIG ?= signoff/pennar_jma.toml

early: $(FLOW_DIR)/placed.def
	signoff run $(EARLY_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/$(basename $(notdir $(EARLY_CONFIG))).early

# Own checks of the routed layout
.PHONY: checks-routed checks-routed-fault

ROUTED_DEF ?= $(FLOW_DIR)/final.def
CHECKS_DIR ?= $(BUILD)/checks
SLVT_LEF    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

CHECK_CELLS     = python3 scripts/check_cells.py --settings $(SETTINGS)/floorplan.tcl $(addprefix --settings ,$(VARIANT_SETTINGS)) $(CHECK_LEFS) --slvt-lef $(SLVT_LEF)
CHECK_SLICES    = python3 scripts/check_slices.py --slots $(FLOW_DIR)/slice_slots.tsv --groups $(FLOW_DIR)/slice_groups.tsv $(CHECK_LEFS)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --start $(FLOW_DIR)/floorplan.def $(CHECK_SETTINGS) $(CHECK_LEFS)

# Every script runs even after an earlier one fails
checks-routed: $(ROUTED_DEF)
	@status=0; \
	{ $(CHECK_CELLS) --def $< || status=1; \
	  $(CHECK_SLICES) --def $< || status=1; \
	  $(CHECK_FLOORPLAN) --def $< || status=1; } > $(FLOW_DIR)/checks-routed.log 2>&1; \
	cat $(FLOW_DIR)/checks-routed.log; \
	exit $$status

# Scratch copies of the routed DEF, each of which must fail its own check:
# every second logic cell on its SLVT twin, every placed cell doubled, half
# of the cells between 50 and 80% of the width moved into the east column,
# two bits of a slice swapped, and a tap pin on the north edge
checks-routed-fault: $(ROUTED_DEF)
	mkdir -p $(CHECKS_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && $$1 == "-" && $$3 ~ /_75t_[LR]$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && swapped++ % 2 == 0 { sub(/_75t_[LR]$$/, "_75t_SL", $$3) } \
	     { print }' $< > $(CHECKS_DIR)/slvt_swapped.def
	$(CHECK_CELLS) --def $(CHECKS_DIR)/slvt_swapped.def > $(CHECKS_DIR)/slvt_swapped.log; test $$? -eq 1
	grep "^FAIL SLVT share" $(CHECKS_DIR)/slvt_swapped.log

	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     { print } \
	     inside && $$1 == "-" && / PLACED / { $$2 = $$2 "_copy"; print }' $< > $(CHECKS_DIR)/cells_doubled.def
	$(CHECK_CELLS) --def $(CHECKS_DIR)/cells_doubled.def > $(CHECKS_DIR)/cells_doubled.log; test $$? -eq 1
	grep "^FAIL utilization" $(CHECKS_DIR)/cells_doubled.log

	awk '/^DIEAREA/ { width = $$7 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && $$1 == "-" { for (at = 4; at < NF; at++) if ($$at == "PLACED") { x = $$(at + 2); \
	       if (x > 0.5 * width && x < 0.8 * width && moved++ % 2 == 0) $$(at + 2) = int(0.95 * width) } } \
	     { print }' $< > $(CHECKS_DIR)/east_crowded.def
	$(CHECK_CELLS) --def $(CHECKS_DIR)/east_crowded.def > $(CHECKS_DIR)/east_crowded.log; test $$? -eq 1
	grep "^FAIL region east" $(CHECKS_DIR)/east_crowded.log

	$(CHECK_SLICES) --def $< --swap-first --expect-fail > $(CHECKS_DIR)/slices_swapped.log
	grep "^FAIL every sliced register inside its slot" $(CHECKS_DIR)/slices_swapped.log

	$(MOVE_TAP_PIN) $< > $(CHECKS_DIR)/pin_moved.def
	$(CHECK_FLOORPLAN) --def $(CHECKS_DIR)/pin_moved.def > $(CHECKS_DIR)/pin_moved.log; test $$? -eq 1
	grep "FAIL pin sides.*tap_data\[25\] on the north edge" $(CHECKS_DIR)/pin_moved.log
	@echo "every check of the routed layout failed on its faulty copy, as it must"

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

.PHONY: picture

picture: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.def flow/pennar_jma/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_FLAVOURS='LVT RVT SLVT' FLOW_RESOLUTION=0.12 $(call draw_layout,flow/pennar_jma/picture.tcl,$(FLOW_DIR)/picture.log)

# ----------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------

.PHONY: equiv

EQUIV_DIR = $(shell mkdir -p $(FLOW_DIR) && cd $(FLOW_DIR) && pwd -P)/equiv

equiv: $(FLOW_DIR)/synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW_DIR)/synth.v $(EQUIV_DIR)/in/synth.v
	cp -r $(FLOW_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call write_reference,$(FLOW_TOP),$(EQUIV_DIR)/in/reference.v,$(RTL_FILES))
	$(call write_equiv_job,$(EQUIV_DIR),$(FLOW_TOP),synth.v)
	$(call run_equivalence,$(EQUIV_DIR))
	@tail -3 $(EQUIV_DIR)/equiv.log

# ----------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ----------------------------------------------------------------------

# Scan is held off by the job's constants, and the compared copy ties the
# scan outputs low as the RTL does; taps and fill are left out of the
# netlist. The checker finds no answer across the clock tree's copies of
# the unit gates and its always-enabled gates, so the copy has them as
# buffers, after a structural check that each copy takes its unit gate's
# enable, test enable and clock through buffers, and each always-enabled
# gate the scan enable's inverse and the scan enable.
.PHONY: equiv-routed equiv-routed-fault

EQUIV_ROUTED_DIR = $(shell mkdir -p $(FLOW_DIR) && cd $(FLOW_DIR) && pwd -P)/equiv_routed

equiv-routed: $(FLOW_DIR)/final.def
	rm -rf $(EQUIV_ROUTED_DIR) && mkdir -p $(EQUIV_ROUTED_DIR)/in
	python3 scripts/fold_tap_gates.py $(FLOW_DIR)/final.v $(EQUIV_ROUTED_DIR)/folded.v
	python3 scripts/tie_scan_outputs.py $(EQUIV_ROUTED_DIR)/folded.v $(EQUIV_ROUTED_DIR)/in/final.v
	cp -r $(FLOW_DIR)/stages $(EQUIV_ROUTED_DIR)/in/stages
	$(call write_reference,$(FLOW_TOP),$(EQUIV_ROUTED_DIR)/in/reference.v,$(RTL_FILES))
	$(call write_equiv_job,$(EQUIV_ROUTED_DIR),$(FLOW_TOP),final.v)
	$(call run_equivalence,$(EQUIV_ROUTED_DIR))
	@tail -3 $(EQUIV_ROUTED_DIR)/equiv.log

# The tap gate check must fail on a copy that takes another unit's enable,
# and the comparison on an inverter before the D pin of a result register
EQUIV_FAULT_DIR = $(shell mkdir -p $(FLOW_DIR) && cd $(FLOW_DIR) && pwd -P)/equiv_routed_fault
EQUIV_FAULT_REGISTER = u_summary.res_data_q[5]$$_DFFE_PP_

equiv-routed-fault: equiv-routed
	python3 scripts/fold_tap_gates.py $(FLOW_DIR)/final.v $(EQUIV_ROUTED_DIR)/swapped.v --swap-first --expect-fail
	rm -rf $(EQUIV_FAULT_DIR) && mkdir -p $(EQUIV_FAULT_DIR)/in
	python3 scripts/invert_register_input.py $(EQUIV_ROUTED_DIR)/in/final.v $(EQUIV_FAULT_DIR)/in/final.v \
	  --register '$(EQUIV_FAULT_REGISTER)'
	cp -r $(EQUIV_ROUTED_DIR)/in/stages $(EQUIV_ROUTED_DIR)/in/reference.v $(EQUIV_ROUTED_DIR)/in/reference.v.boxes $(EQUIV_FAULT_DIR)/in/
	$(call write_equiv_job,$(EQUIV_FAULT_DIR),$(FLOW_TOP),final.v)
	status=0; $(call run_equivalence,$(EQUIV_FAULT_DIR)) || status=$$?; \
	  tail -2 $(EQUIV_FAULT_DIR)/equiv.log; \
	  if [ $$status -eq 1 ]; then echo "the routed comparison failed on the inverted register input, as it must"; \
	  else echo "FAIL the routed comparison gave exit $$status on the inverted register input, not 1"; exit 1; fi
