# ----------------------------------------------------------------------
# grade.mk   Release 1.3: the 1.6 GHz speed grade of the 1.1 block
# ----------------------------------------------------------------------

# The grade has the function of 1.1 at a core clock of 625 ps, in the 1.0
# outline with the same pins. The same stage scripts and SDC lay it out:
# the period is the one constraint that differs, from the setting below,
# and its own settings folder follows the base settings.
GRADE_PERIOD_PS = 625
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
