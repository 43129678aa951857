# RELEASE 1.4: ONE LAYOUT FOR BOTH GRADES
# The 1.3 netlist and constraints in a new layout with the spare-cell pool and the tree's buffers
# kept off the row ends (specification, section One layout for both grades). Release 1.2's rules
# build it in a folder of its own, from the grade's synthesis and flow constraints, which are
# made once for 1.3 and 1.4.
R14_DIR     = build/r14
R14_WORK    = $(CURDIR)/$(R14_DIR)/flow
R14_RESULTS = $(R14_WORK)/results/asap7/nmb/base

# FLOW
# Settings of 1.4 beyond the grade's, each with its reason.
# - PRE_RESIZE_TCL: the spare clusters of flow/spare_pool.tsv go in after global placement.
# - PRE_CTS_TCL, NMB_TREE_STACK_REACH: every tree buffer within 3 um of a stack of each supply.
# - ROUTE_REPAIR_HOLD_CELLS: the hold repair on the routed wires may use the kit's delay cells.
# - NMB_R14_SOURCES: the hooks above read files that the stock flow does not track, so their
#   content is part of the stage settings, and a change reruns the layout.
R14_TRACKED        = flow/resize_pre.tcl flow/cts_pre.tcl flow/spare_pool.tsv
R14_MORE_SETTINGS  = $(R13_MORE_SETTINGS) PRE_RESIZE_TCL=$(CURDIR)/flow/resize_spares.tcl \
  NMB_SPARE_POOL=$(CURDIR)/flow/spare_pool.tsv PRE_CTS_TCL=$(CURDIR)/flow/cts_pre_r14.tcl \
  NMB_TREE_STACK_REACH=3.0 ROUTE_REPAIR_HOLD_CELLS=HB*xp67_ASAP7_75t_R NMB_R14_SOURCES=$(shell cat $(R14_TRACKED) | sha1sum | cut -c1-16)
R14_MAKE = $(MAKE) --no-print-directory R12_DIR=$(R14_DIR) R12_SYNTH_DIR=$(R13_DIR)/synth \
  FLOW_SDC=$(CURDIR)/$(R13_FLOW_SDC) SYNTH_SDC=$(R13_SYNTH_SDC) R12_MORE_SETTINGS='$(R14_MORE_SETTINGS)'

.PHONY: r14-place r14-cts r14-route r14-finish r14-final-def r14-placed-def r14-picture r14-hold-loss r14-gate-enables

r14-place r14-cts r14-route r14-finish r14-final-def r14-picture r14-hold-loss r14-gate-enables: $(R13_SYNTH_SDC) $(R13_FLOW_SDC)
	$(R14_MAKE) $(subst r14-,r12-,$@)

R14_PLACED_DEF = $(R14_RESULTS)/placed.def
R14_FINAL_DEF  = $(R14_RESULTS)/final.def

r14-placed-def: $(R13_SYNTH_SDC) $(R13_FLOW_SDC)
	$(R14_MAKE) $(R14_PLACED_DEF)

# SPARE POOL
# The plan is written from release 1.3's placed DEF, whose rows 1.4 shares and whose registers
# tell which clusters need a flop on hclk.
.PHONY: spare-plan check-spares-r14 check-spares-r14-placed

spare-plan: r13-placed-def
	python3 scripts/spare_plan.py $(R13_PLACED_DEF) flow/spare_pool.tsv

R14_SPARE_TABLE = $(R14_DIR)/spare_pool.tsv

check-spares-r14: r14-final-def
	python3 scripts/check_spares.py $(R14_FINAL_DEF) --pool flow/spare_pool.tsv --reach 27 --table $(R14_SPARE_TABLE)

check-spares-r14-placed: r14-placed-def
	python3 scripts/check_spares.py $(R14_PLACED_DEF) --pool flow/spare_pool.tsv --reach 27

# The check must fail on copies of a layout with a spare removed, a spare gate's input on a logic
# net and a spare flop's output on a logic net. SPARE_TEST_DEF defaults to the placed DEF.
SPARE_TEST_DEF ?= $(R14_PLACED_DEF)

.PHONY: check-spares-test

check-spares-test: r14-placed-def
	bash tests/spare_check.sh $(SPARE_TEST_DEF) $(R14_DIR)/spare_check_test flow/spare_pool.tsv

# CHECKS ON EVERY LANDING
# The placed netlist, spares in, is proved against the grade's RTL reference, and both
# configurations run their early sign-off on the placed DEF.
R14_CHECKS = SYNTH_DIR=$(R13_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)" \
  SYNTH_SDC=$(R13_SYNTH_SDC) CHECK_RESULTS=$(R14_RESULTS) FLOW_WORK=$(R14_WORK)

.PHONY: r14-equiv-placed r14-early r14-check-floorplan r14-ci

r14-check-floorplan: r14-placed-def
	PLACED_DEF=$(R14_PLACED_DEF) FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

r14-equiv-placed: r14-placed-def eco-sources
	$(MAKE) --no-print-directory equiv-placed $(R14_CHECKS) -o $(R14_RESULTS)/3_place.odb

r14-early: r14-placed-def eco-sources
	$(SIGNOFF) run $(R14_CONFIG) --early $(R14_PLACED_DEF) --out build/signoff/r14-early -j $(JOBS)
	$(SIGNOFF) run $(R14_889_CONFIG) --early $(R14_PLACED_DEF) --out build/signoff/r14-889-early -j $(JOBS)

r14-ci: r13-equiv r14-check-floorplan r14-equiv-placed check-spares-r14-placed check-spares-test r14-early
