# RELEASE 1.3: THE 1.25 GHZ GRADE
# The 1.2 function, abstract and pins closed at an 800 ps core clock (specification, section The
# 1.25 GHz grade). The grade is built by release 1.2's rules (flow/r12.mk) in a folder of its own,
# with the grade's constraints: synthesis, placement, the tree, routing and repair all read them.
R13_DIR     = build/r13
R13_RESULTS = $(CURDIR)/$(R13_DIR)/flow/results/asap7/nmb/base

# CONSTRAINTS
# Each mode reads the grade's period file first. Synthesis and the flow take one functional SDC,
# so they read the files joined, copies that are rewritten only when their content changes.
# Synthesis leaves out the timing of the reset's assertion (constraints/nmb_1g25_reset.sdc), and
# the flow's copy ends with rst_n's hold checks of shift (constraints/nmb_flow_reset_hold.sdc),
# which sign-off never reads.
R13_SDCS_func  = constraints/nmb_1g25_clock.sdc constraints/nmb_1g25_func.sdc constraints/nmb_1g25_reset.sdc
R13_SDCS_shift = constraints/nmb_1g25_clock.sdc constraints/nmb_1g25_shift.sdc constraints/nmb_shift_gates.sdc
R13_SDCS_synth = constraints/nmb_1g25_clock.sdc constraints/nmb_1g25_func.sdc
R13_SDCS_flow  = $(R13_SDCS_func) constraints/nmb_flow_reset_hold.sdc
R13_SYNTH_SDC  = $(R13_DIR)/nmb_1g25_func.sdc
R13_FLOW_SDC   = $(R13_DIR)/nmb_1g25_flow.sdc

$(R13_SYNTH_SDC): r13-always $(R13_SDCS_synth)
	@mkdir -p $(@D)
	@cat $(R13_SDCS_synth) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R13_FLOW_SDC): r13-always $(R13_SDCS_flow)
	@mkdir -p $(@D)
	@cat $(R13_SDCS_flow) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# FLOW
# Release 1.2's rules with the grade's folder and constraints. Settings of the grade that differ
# from 1.2's are passed here, each with its reason.
# - NMB_GATE_ENABLE_BRANCH: every clock gate's test enable on a buffer of its own behind scan_en,
#   whose net reaches no flop, so that the shift constraints' hold of the gates' test enables at 0
#   reaches no flop's scan enable (specification, section The 1.25 GHz grade).
R13_MORE_SETTINGS = NMB_GATE_ENABLE_BRANCH=BUFx4_ASAP7_75t_R
R13_SETTINGS      = R12_MORE_SETTINGS='$(R13_MORE_SETTINGS)'
R13_MAKE     = $(MAKE) --no-print-directory R12_DIR=$(R13_DIR) FLOW_SDC=$(CURDIR)/$(R13_FLOW_SDC) \
  SYNTH_SDC=$(R13_SYNTH_SDC) $(R13_SETTINGS)

.PHONY: r13-always r13-synth r13-equiv r13-place r13-cts r13-route r13-finish r13-final-def r13-picture r13-hold-loss r13-gate-enables

r13-always: ;

r13-synth r13-equiv r13-place r13-cts r13-route r13-finish r13-final-def r13-picture r13-hold-loss r13-gate-enables: $(R13_SYNTH_SDC) $(R13_FLOW_SDC)
	$(R13_MAKE) $(subst r13-,r12-,$@)

R13_PLACED_DEF = $(R13_RESULTS)/placed.def
R13_FINAL_DEF  = $(R13_RESULTS)/final.def

.PHONY: r13-placed-def r13-early r13-ci

r13-placed-def: $(R13_SYNTH_SDC) $(R13_FLOW_SDC)
	$(R13_MAKE) $(R13_PLACED_DEF)

# CHECKS ON EVERY LANDING
# The grade's synthesis and its proof, the flow through placement and the early sign-off.
r13-early: r13-placed-def eco-sources
	$(SIGNOFF) run $(R13_CONFIG) --early $(R13_PLACED_DEF) --out build/signoff/r13-early -j $(JOBS)

r13-ci: r13-equiv r13-early
