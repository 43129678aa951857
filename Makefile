SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/nmb.toml
ECO_CONFIG     = signoff/nmb_eco1.toml
R12_CONFIG     = signoff/nmb_r12.toml
R13_CONFIG     = signoff/nmb_1g25.toml
R14_CONFIG     = signoff/nmb_r14.toml
R14_889_CONFIG = signoff/nmb_r14_889.toml
R15_CONFIG     = signoff/nmb_r15.toml
R15_889_CONFIG = signoff/nmb_r15_889.toml
R16_CONFIG     = signoff/nmb_r16.toml
R16_889_CONFIG = signoff/nmb_r16_889.toml
JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/eco.mk
include flow/r12.mk
include flow/r13.mk
include flow/r14.mk
include flow/r15.mk
include flow/r16.mk
include flow/handoff.mk

.PHONY: help ci bench mutants coverage bench-eco mutants-eco coverage-eco early own-checks own-checks-eco1 own-checks-r12 own-checks-r13 own-checks-r14 own-checks-r15 own-checks-r16 \
        signoff check-wires ir-breakdown timing-corners clean

help:
	@echo "make ci        what CI runs: release 1.6's function checks, synthesis and proofs, flow to placement, checks, early sign-off"
	@echo "make signoff   the whole sign-off of release 1.6 at both grades, with the own checks"
	@echo "make r16-final-def  release 1.6 from its sources and synthesis to the final DEF (flow/r16.mk)"
	@echo "make bench-r16, coverage-r16, mutants-r16  sign-off's function checks on the 1.6 sources"
	@echo "make handoff-1.6  the views of both grades, checked and read back (build/handoff-1.6, build/handoff-1.6-889)"
	@echo "make own-checks-r16  the project's own checks on the 1.6 layout"
	@echo "make timing-corners-r16, timing-corners-r16-889  setup and hold by mode and corner, and the sensor pins"
	@echo "make hold-buffers-r16  hold buffers by cause and stage against HOLD_BUFFERS_MAX"
	@echo "make path-classes  failing and near paths by class on a routed layout (PATH_CLASSES_RESULTS)"
	@echo "Targets of releases 1.0 to 1.5 stay in flow/*.mk; each release is built at its own commit (README)."

# FUNCTION
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(JOBS)

# FUNCTION OF THE ECO
bench-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/bench-eco -j $(JOBS)

mutants-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out build/signoff/mutants-eco -j $(JOBS)

coverage-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage --out build/signoff/coverage-eco -j $(JOBS)

# LAYOUT CHECKS
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early -j $(JOBS)

# ROUTED WIRING
check-wires: $(FINAL_DEF)
	python3 scripts/check_wires.py $<

# TIMING BY MODE AND CORNER
# The final report's SPEF comes from the one model of the extraction rules, so it serves both corners.
# TIMING_RESULTS=$(ECO_RESULTS) reads the ECO layout.
TIMING_RESULTS ?= $(FLOW_RESULTS)

# TIMING_SDC_FUNC and TIMING_SDC_SHIFT list each mode's SDCs in the order they are read; the
# defaults are release 1.0's and 1.1's. The grade's: make timing-corners-r13.
TIMING_SDC_FUNC  ?= constraints/nmb_func.sdc
TIMING_SDC_SHIFT ?= constraints/nmb_shift.sdc

timing-corners: $(TIMING_RESULTS)/final.def
	TIMING_SDC_FUNC="$(abspath $(TIMING_SDC_FUNC))" TIMING_SDC_SHIFT="$(abspath $(TIMING_SDC_SHIFT))" \
	TIMING_DEF=$(TIMING_RESULTS)/final.def TIMING_NETLIST=$(TIMING_RESULTS)/6_final.v \
	  TIMING_SPEF_SLOW=$(TIMING_RESULTS)/6_final.spef TIMING_SPEF_FAST=$(TIMING_RESULTS)/6_final.spef \
	  TIMING_OUT=$(TIMING_RESULTS)/timing_corners TIMING_THREADS=$(FLOW_CORES) \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) scripts/timing_corners.tcl

.PHONY: timing-corners-r13 timing-corners-r14 timing-corners-r14-889

timing-corners-r13: r13-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R13_RESULTS) \
	  TIMING_SDC_FUNC="$(R13_SDCS_func)" TIMING_SDC_SHIFT="$(R13_SDCS_shift)"

timing-corners-r14: r14-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R14_RESULTS) \
	  TIMING_SDC_FUNC="$(R13_SDCS_func)" TIMING_SDC_SHIFT="$(R13_SDCS_shift)"

timing-corners-r14-889: r14-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R14_RESULTS) \
	  TIMING_SDC_FUNC="$(handoff_sdcs_1.4-889_func)" TIMING_SDC_SHIFT="$(handoff_sdcs_1.4-889_shift)"

# SUPPLY DROP BY LAYER
# Reads the layout and the instance power of the last whole sign-off run of IR_CONFIG, whose
# macro figures and feed points it takes. The total must equal that run's before the shares are
# read. make ir-breakdown-r13 and ir-breakdown-r14 read the grade's runs.
IR_CONFIG ?= signoff/nmb.toml
IR_RUN    ?= build/signoff/$(basename $(notdir $(IR_CONFIG)))
IR_OUT    ?= build/ir_breakdown

ir-breakdown:
	python3 scripts/ir_breakdown.py --def $(IR_RUN)/layout/final.def --power $(IR_RUN)/power/instances.tsv --config $(IR_CONFIG) --net VSS --out $(IR_OUT)
	python3 scripts/ir_breakdown.py --def $(IR_RUN)/layout/final.def --power $(IR_RUN)/power/instances.tsv --config $(IR_CONFIG) --net VDD --out $(IR_OUT)
	grep -h 'Worstcase IR drop' $(IR_RUN)/ir/VSS.log $(IR_RUN)/ir/VDD.log

.PHONY: ir-breakdown-r13 ir-breakdown-r14

ir-breakdown-r13:
	$(MAKE) --no-print-directory ir-breakdown IR_CONFIG=$(R13_CONFIG) IR_OUT=build/ir_breakdown_r13

ir-breakdown-r14:
	$(MAKE) --no-print-directory ir-breakdown IR_CONFIG=$(R14_CONFIG) IR_OUT=build/ir_breakdown_r14

# FAILING PATHS BY CLASS
# Every endpoint below PATH_CLASSES_BOUND ps of a routed layout, in both modes at SS and FF, by
# the classes of the grade's plan (specification, section The 1.25 GHz grade). The default is
# the grade's layout with its constraints.
PATH_CLASSES_RESULTS ?= $(R13_RESULTS)
PATH_CLASSES_OUT     ?= build/path_classes
PATH_CLASSES_BOUND   ?= 100
PATH_CLASSES_FUNC    ?= $(R13_SDCS_func)
PATH_CLASSES_SHIFT   ?= $(R13_SDCS_shift)

.PHONY: path-classes

path-classes: $(PATH_CLASSES_RESULTS)/final.def
	scripts/path_classes.sh $(PATH_CLASSES_RESULTS) $(PATH_CLASSES_OUT) $(PATH_CLASSES_BOUND) \
	  "$(PATH_CLASSES_FUNC)" "$(PATH_CLASSES_SHIFT)"

# HOLD BUFFERS BY CAUSE AND STAGE
# The stage DEFs are written from the databases in HOLD_BUFFERS_RESULTS, and a buffer counts for the
# first stage whose DEF names it. The bound is release 1.2's, half of ECO 1's 3,873 hold buffers.
HOLD_BUFFERS_RESULTS ?= $(FLOW_RESULTS)
HOLD_BUFFERS_DEF     ?= $(HOLD_BUFFERS_RESULTS)/final.def
HOLD_BUFFERS_STAGES  ?= cts=$(HOLD_BUFFERS_RESULTS)/4_cts.def grt=$(HOLD_BUFFERS_RESULTS)/5_1_grt.def \
                        route=$(HOLD_BUFFERS_RESULTS)/5_3_fillcell.def
HOLD_BUFFERS_MAX     ?= 1936
HOLD_BUFFERS_TSV     ?= build/hold_buffers/hold_buffers.tsv
HOLD_BUFFERS_INPUTS   = $(HOLD_BUFFERS_DEF) $(foreach stage,$(HOLD_BUFFERS_STAGES),$(lastword $(subst =, ,$(stage))))

.PHONY: hold-buffers hold-buffers-eco hold-buffers-r12 hold-buffers-r13 hold-buffers-r14

hold-buffers: $(HOLD_BUFFERS_INPUTS)
	mkdir -p $(dir $(HOLD_BUFFERS_TSV))
	python3 scripts/hold_buffers.py $(addprefix --stage ,$(HOLD_BUFFERS_STAGES)) --max $(HOLD_BUFFERS_MAX) \
	  --tsv $(HOLD_BUFFERS_TSV) $(HOLD_BUFFERS_DEF)

$(addprefix $(HOLD_BUFFERS_RESULTS)/,4_cts.def 5_1_grt.def 5_3_fillcell.def): $(HOLD_BUFFERS_RESULTS)/%.def: $(HOLD_BUFFERS_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# Release 1.2 has stages of its own, and its bound.
hold-buffers-r12:
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_RESULTS=$(R12_RESULTS) HOLD_BUFFERS_TSV=build/hold_buffers/hold_buffers_r12.tsv

# The 1.25 GHz grade keeps release 1.2's bound.
hold-buffers-r13: r13-final-def
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_RESULTS=$(R13_RESULTS) HOLD_BUFFERS_TSV=build/hold_buffers/hold_buffers_r13.tsv

hold-buffers-r14: r14-final-def
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_RESULTS=$(R14_RESULTS) HOLD_BUFFERS_TSV=build/hold_buffers/hold_buffers_r14.tsv

# ECO 1 starts from the 1.0 layout, so its stages are those of 1.0 and the ECO itself.
hold-buffers-eco:
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_DEF=$(ECO_FINAL_DEF) \
	  HOLD_BUFFERS_STAGES="$(HOLD_BUFFERS_STAGES) eco=$(ECO_FINAL_DEF)" HOLD_BUFFERS_TSV=build/hold_buffers/hold_buffers_eco1.tsv

# HAND-OFF BY RELEASE
# Each release's views come from its own layout into a folder of their own.
HANDOFF_1_0 = HANDOFF_RESULTS=$(FLOW_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.0 HANDOFF_RELEASE=1.0
HANDOFF_1_1 = HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.1 HANDOFF_RELEASE=1.1
HANDOFF_1_3 = HANDOFF_RESULTS=$(R13_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.3 HANDOFF_RELEASE=1.3
HANDOFF_1_4 = HANDOFF_RESULTS=$(R14_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.4 HANDOFF_RELEASE=1.4
HANDOFF_1_4_889 = HANDOFF_RESULTS=$(R14_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.4-889 HANDOFF_RELEASE=1.4-889

.PHONY: handoff-1.0 handoff-views-1.0 handoff-1.1 handoff-views-1.1 handoff-1.3 handoff-views-1.3 handoff-1.4 handoff-views-1.4

handoff-1.0:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_0)

handoff-views-1.0:
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_0)

handoff-1.1:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_1)

handoff-views-1.1:
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_1)

# The grade's layout is built first, since the view rules read its results as they stand.
handoff-1.3: r13-final-def
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_3)

handoff-views-1.3: r13-final-def
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_3)

# Release 1.4's one layout has the views of both grades, each in a folder of its own, since the
# two sets have the same names. The abstract of the first serves both.
handoff-1.4: r14-final-def
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_4)
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_4_889)

handoff-views-1.4: r14-final-def
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_4)
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_4_889)

# CI
# Release 1.6 on every landing (flow/r16.mk). The earlier releases are built and signed off at
# their own commits (README).
ci: r16-ci

# Release 1.2 on every landing: synthesis with clock gates and its proof with the gating hints, the
# flow through placement, the floorplan check, the placed netlist's proof and the early sign-off.
R12_CHECKS = SYNTH_DIR=$(R12_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)" \
  CHECK_RESULTS=$(R12_RESULTS) FLOW_WORK=$(R12_WORK)

.PHONY: r12-ci r12-early r12-check-floorplan r12-equiv-placed

r12-ci: r12-equiv r12-place r12-check-floorplan r12-equiv-placed r12-early

r12-early: $(R12_PLACED_DEF) eco-sources
	$(SIGNOFF) run $(R12_CONFIG) --early $< --out build/signoff/r12-early -j $(JOBS)

r12-check-floorplan: $(R12_PLACED_DEF)
	PLACED_DEF=$< FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

r12-equiv-placed: $(R12_RESULTS)/3_place.odb eco-sources
	$(MAKE) --no-print-directory equiv-placed $(R12_CHECKS) -o $(R12_RESULTS)/3_place.odb

# The whole sign-off of release 1.6 at both grades, followed by the project's own checks on its
# layout. SIGNOFF_ARGS=--release applies the release bars. While signoff/pending holds a row of
# 1.6, it runs without them, since nothing may be open under --release, and the target says so.
# Each step runs even when an earlier one fails, and the target fails if any did. Releases 1.0 to
# 1.5 are signed off by the release runs of their own commits (README).
R16_SIGNOFF_ARGS = $(if $(shell grep -s '^nmb_r16' signoff/pending),$(filter-out --release,$(SIGNOFF_ARGS)),$(SIGNOFF_ARGS))

signoff: r16-final-def r16-synth handoff-views-1.6
	status=0; \
	$(if $(filter --release,$(SIGNOFF_ARGS)),$(if $(filter --release,$(R16_SIGNOFF_ARGS)),,echo "release 1.6 has open rows in signoff/pending, so it runs without --release";)) \
	$(SIGNOFF) run $(R16_CONFIG) -j $(JOBS) $(R16_SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run $(R16_889_CONFIG) -j $(JOBS) $(R16_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-r16 || status=1; \
	$(MAKE) --no-print-directory hold-buffers-r16 || status=1; \
	exit $$status

# OWN CHECKS ON ONE LAYOUT
# The defaults are the 1.0 layout's. OWN_PLACED is the DEF of the floorplan check, and OWN_START,
# when set, the placed DEF that its starting utilization is read from instead.
OWN_RESULTS   ?= $(FLOW_RESULTS)
OWN_IR        ?= build/signoff/nmb/ir
OWN_PLACED    ?= $(PLACED_DEF)
OWN_START     ?=
OWN_FINAL_DEF ?= $(OWN_RESULTS)/final.def
OWN_OUTLINE   ?= $(OUTLINE_REPORT)

own-checks: $(OWN_PLACED) $(OWN_START) $(OWN_FINAL_DEF)
	status=0; \
	$(MAKE) --no-print-directory x-after-reset X_AFTER_RESET_NETLIST=$(OWN_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_LAYOUT=$(OWN_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-power POWER_IR_DIR=$(OWN_IR) POWER_DEF=$(OWN_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DEF=$(OWN_FINAL_DEF) OUTLINE_REPORT=$(OWN_OUTLINE) || status=1; \
	PLACED_DEF=$(OWN_PLACED) START_DEF=$(OWN_START) FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl || status=1; \
	python3 scripts/check_wires.py $(OWN_FINAL_DEF) || status=1; \
	exit $$status

# ECO 1 has no placement of its own. Its floorplan is checked on its final DEF, and only the
# starting utilization, which [frozen] holds, comes from its start, the placed DEF and outline
# report of 1.0.
own-checks-eco1: eco-sources
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(ECO_RESULTS) OWN_IR=build/signoff/nmb_eco1/ir \
	  OWN_PLACED=$(ECO_FINAL_DEF) OWN_START=$(PLACED_DEF) OWN_FINAL_DEF=$(ECO_FINAL_DEF) OWN_OUTLINE=$(OUTLINE_REPORT) \
	  X_AFTER_RESET_DESIGN=eco/design.json X_AFTER_RESET_LABEL=eco1_

# Release 1.2 is placed from its own netlist (flow/r12.mk). It has the function of 1.1, so the RTL
# is ECO 1's.
R12_PLACED_DEF ?= $(R12_RESULTS)/placed.def
R12_FINAL_DEF  ?= $(R12_RESULTS)/final.def
R12_OUTLINE    ?= $(subst /results/,/reports/,$(R12_RESULTS))/2_outline.rpt
R12_DESIGN     ?= eco/design.json

own-checks-r12:
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(R12_RESULTS) OWN_IR=build/signoff/nmb_r12/ir \
	  OWN_PLACED=$(R12_PLACED_DEF) OWN_FINAL_DEF=$(R12_FINAL_DEF) OWN_OUTLINE=$(R12_OUTLINE) \
	  X_AFTER_RESET_DESIGN=$(R12_DESIGN) X_AFTER_RESET_LABEL=r12_

# The 1.25 GHz grade is placed from its own netlist (flow/r13.mk), with 1.2's RTL.
# The gates' test enables must also stay on their own branch of scan_en (scripts/check_test_enables.py).
own-checks-r13: r13-final-def r13-placed-def
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(R13_RESULTS) OWN_IR=build/signoff/nmb_1g25/ir \
	  OWN_PLACED=$(R13_PLACED_DEF) OWN_FINAL_DEF=$(R13_FINAL_DEF) \
	  OWN_OUTLINE=$(subst /results/,/reports/,$(R13_RESULTS))/2_outline.rpt \
	  X_AFTER_RESET_DESIGN=design_1g25.json X_AFTER_RESET_LABEL=r13_ || status=1; \
	python3 scripts/check_test_enables.py $(R13_FINAL_DEF) || status=1; \
	exit $$status

# Release 1.4 is one layout signed off as both grades. The own checks read it once, with the drop
# of each grade's sign-off run, and add the test enables and the spare pool (flow/r14.mk).
own-checks-r14: r14-final-def r14-placed-def
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(R14_RESULTS) OWN_IR=build/signoff/nmb_r14/ir \
	  OWN_PLACED=$(R14_PLACED_DEF) OWN_FINAL_DEF=$(R14_FINAL_DEF) \
	  OWN_OUTLINE=$(subst /results/,/reports/,$(R14_RESULTS))/2_outline.rpt \
	  X_AFTER_RESET_DESIGN=design_1g25.json X_AFTER_RESET_LABEL=r14_ || status=1; \
	$(MAKE) --no-print-directory check-power POWER_IR_DIR=build/signoff/nmb_r14_889/ir POWER_DEF=$(R14_FINAL_DEF) || status=1; \
	python3 scripts/check_test_enables.py $(R14_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-spares-r14 || status=1; \
	exit $$status

# Release 1.5 is the 1.4 layout rewired through its spares (flow/r15.mk). Its floorplan check reads
# the final DEF, whose chains hold the three spare flops, with the starting utilization of 1.4.
own-checks-r15: r15-final-def r14-placed-def eco2-sources
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(R15_RESULTS) OWN_IR=build/signoff/nmb_r15/ir \
	  OWN_PLACED=$(R15_FINAL_DEF) OWN_START=$(R14_PLACED_DEF) OWN_FINAL_DEF=$(R15_FINAL_DEF) \
	  OWN_OUTLINE=$(subst /results/,/reports/,$(R14_RESULTS))/2_outline.rpt \
	  X_AFTER_RESET_DESIGN=design_r15.json X_AFTER_RESET_LABEL=r15_ || status=1; \
	$(MAKE) --no-print-directory check-power POWER_IR_DIR=build/signoff/nmb_r15_889/ir POWER_DEF=$(R15_FINAL_DEF) || status=1; \
	python3 scripts/check_test_enables.py $(R15_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-spares-r15 || status=1; \
	$(MAKE) --no-print-directory check-spares-test-r15 || status=1; \
	exit $$status

# Release 1.6 is one layout signed off as both grades, read once with the drop of each grade's
# run, with the test enables, the spare pool, the abstract against 1.4's and the sensor interface
# at both grades (flow/r16.mk).
own-checks-r16: r16-final-def r16-placed-def r16-sources
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(R16_RESULTS) OWN_IR=build/signoff/nmb_r16/ir \
	  OWN_PLACED=$(R16_PLACED_DEF) OWN_FINAL_DEF=$(R16_FINAL_DEF) \
	  OWN_OUTLINE=$(subst /results/,/reports/,$(R16_RESULTS))/2_outline.rpt \
	  X_AFTER_RESET_DESIGN=design_r16.json X_AFTER_RESET_LABEL=r16_ || status=1; \
	$(MAKE) --no-print-directory check-power POWER_IR_DIR=build/signoff/nmb_r16_889/ir POWER_DEF=$(R16_FINAL_DEF) || status=1; \
	python3 scripts/check_test_enables.py $(R16_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-spares-r16 || status=1; \
	$(MAKE) --no-print-directory check-abstract-r16 || status=1; \
	$(MAKE) --no-print-directory timing-corners-r16 || status=1; \
	$(MAKE) --no-print-directory timing-corners-r16-889 || status=1; \
	exit $$status

clean:
	rm -rf build/*
