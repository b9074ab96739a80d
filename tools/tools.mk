# ----------------------------------------------------------------------
# tools.mk   Command lines of synthesis, layout and equivalence tools
# ----------------------------------------------------------------------

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synthesize,TOP,FOLDER,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(3) $(4) > $(2)/synth.log 2>&1

# $(call write_reference,TOP,FILE,SOURCES): flat word-level RTL for equivalence
write_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(2).found -o $(2) $(3) > $(2).log 2>&1

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG)
run_layout = FLOW_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# $(call draw_layout,SCRIPT,LOG)
draw_layout = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF_$(flavour)_SS_nldm_220122 SIMPLE_$(flavour)_SS_nldm_211120 AO_$(flavour)_SS_nldm_211120 OA_$(flavour)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
             $(foreach macro,fakeram7_64x21 fakeram7_64x28 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

EQUIV_CLOCKS       ?= clk reg_clk
EQUIV_CONSTANTS    ?= scan_en: 0
EQUIV_RESETS       ?= rst_n: 0, reg_rst_n: 0
EQUIV_RESET_CYCLES ?= 40

# $(call write_equiv_job,FOLDER,TOP,NETLIST): the job for a netlist against the RTL,
# with the scan enable held off and both clocks listed
define write_equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(notdir $(3))', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]" \
	  "control_rule: off" \
	  "constants: {$(EQUIV_CONSTANTS)}" \
	  "reset: {$(EQUIV_RESETS)}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  "unset_registers: chosen_after_reset" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "budget_wall_s: 3600" \
	  "threads: $(THREADS)" > $(1)/job.yaml
endef

# $(call run_equivalence,FOLDER): in the real folder, inputs one level below
run_equivalence = cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1
