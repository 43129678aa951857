# RELEASE 1.6: THE 1.5 FUNCTION WITH STATUS[0] ORDERED, IN A NEW LAYOUT
# STATUS[0] waits for a snapshot taken after the core applied the configuration, and the sensor
# views give each output an earliest change at the clock pin, which the layout's hold repair
# closes at the readout registers (specification, section Release 1.6). The sources are copies
# of 1.5's, that is the frozen RTL, bench and model with the patches of ECO 1 and ECO 2, and then
# the patches of 1.6. The layout is built by release 1.2's rules with 1.4's settings, spare pool
# included, in a folder of its own.
R16_DIR      = build/r16
R16_SOURCES  = $(R16_DIR)/src
R16_PATCHES  = $(ECO2_PATCHES) eco/r16_rtl.patch eco/r16_bench.patch

.PHONY: r16-sources

r16-sources: $(R16_SOURCES)/patched

$(R16_SOURCES)/patched: $(ECO_ORIGINAL) $(R16_PATCHES)
	rm -rf $(R16_DIR)/src.new
	mkdir -p $(R16_DIR)/src.new
	cp --parents $(ECO_ORIGINAL) $(R16_DIR)/src.new
	for patch in $(R16_PATCHES); do patch -s -p1 -d $(R16_DIR)/src.new < $$patch || exit 1; done
	mkdir -p $(R16_SOURCES)
	cd $(R16_DIR)/src.new && for file in $$(find . -name '*.sv'); do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; done
	rm -rf $(R16_DIR)/src.new
	touch $@

# SYNTHESIS
# Release 1.3's script, clock gates and 800 ps constraints, as for the 1.4 netlist.
R16_RTL_FILES  = $(addprefix $(R16_SOURCES)/,$(FROZEN_RTL))
R16_SYNTH_DIR  = $(R16_DIR)/synth
R16_SYNTH_ARGS = SYNTH_DIR=$(R16_SYNTH_DIR) RTL_FILES="$(R16_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)" \
  SYNTH_SDC=$(R13_SYNTH_SDC)

.PHONY: r16-synth r16-equiv

r16-synth: r16-sources $(R13_SYNTH_SDC)
	$(MAKE) --no-print-directory synth $(R16_SYNTH_ARGS)

r16-equiv: r16-sources $(R13_SYNTH_SDC)
	$(MAKE) --no-print-directory equiv $(R16_SYNTH_ARGS)

# FLOW
# Release 1.4's settings and flow constraints with the 1.6 netlist.
R16_WORK    = $(CURDIR)/$(R16_DIR)/flow
R16_RESULTS = $(R16_WORK)/results/asap7/nmb/base
R16_MAKE    = $(MAKE) --no-print-directory R12_DIR=$(R16_DIR) R12_SYNTH_DIR=$(R16_SYNTH_DIR) \
  R12_RTL_FILES="$(R16_RTL_FILES)" R12_SOURCES=r16-sources \
  FLOW_SDC=$(CURDIR)/$(R13_FLOW_SDC) SYNTH_SDC=$(R13_SYNTH_SDC) R12_MORE_SETTINGS='$(R14_MORE_SETTINGS)'

.PHONY: r16-place r16-cts r16-route r16-finish r16-final-def r16-placed-def r16-picture r16-hold-loss r16-gate-enables

r16-place r16-cts r16-route r16-finish r16-final-def r16-picture r16-hold-loss r16-gate-enables: $(R13_SYNTH_SDC) $(R13_FLOW_SDC)
	$(R16_MAKE) $(subst r16-,r12-,$@)

R16_PLACED_DEF = $(R16_RESULTS)/placed.def
R16_FINAL_DEF  = $(R16_RESULTS)/final.def

r16-placed-def: $(R13_SYNTH_SDC) $(R13_FLOW_SDC)
	$(R16_MAKE) $(R16_PLACED_DEF)

# FUNCTION
# The lock, design, bench, coverage and mutant checks on the 1.6 sources, under the 1.25 GHz
# grade's configuration.
.PHONY: bench-r16 mutants-r16 coverage-r16

bench-r16: r16-sources
	$(SIGNOFF) run $(R16_CONFIG) --only lock,design,bench --out build/signoff/bench-r16 -j $(JOBS)

mutants-r16: r16-sources
	$(SIGNOFF) run $(R16_CONFIG) --only mutants --out build/signoff/mutants-r16 -j $(JOBS)

coverage-r16: r16-sources
	$(SIGNOFF) run $(R16_CONFIG) --only coverage --out build/signoff/coverage-r16 -j $(JOBS)

# VIEWS
# One abstract for both grades, and each grade's timing models and SDCs in a folder of its own.
HANDOFF_1_6     = HANDOFF_RESULTS=$(R16_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.6 HANDOFF_RELEASE=1.6
HANDOFF_1_6_889 = HANDOFF_RESULTS=$(R16_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.6-889 HANDOFF_RELEASE=1.6-889

.PHONY: handoff-1.6 handoff-views-1.6 check-abstract-r16

handoff-1.6: r16-final-def
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_6)
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_6_889)

handoff-views-1.6: r16-final-def
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_6)
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_6_889)

# The parent places 1.6 where 1.5 stood. 1.5's abstract is 1.4's with the supply pins listed
# first, so the new one must equal 1.4's byte for byte.
check-abstract-r16: handoff-views-1.6
	cmp views/1.4/nmb.lef build/handoff-1.6/nmb.lef && echo "PASS  the 1.6 abstract equals 1.4's byte for byte"

# TIMING BY MODE AND CORNER
.PHONY: timing-corners-r16 timing-corners-r16-889

timing-corners-r16: r16-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R16_RESULTS) \
	  TIMING_SDC_FUNC="$(handoff_sdcs_1.6_func)" TIMING_SDC_SHIFT="$(handoff_sdcs_1.6_shift)"

timing-corners-r16-889: r16-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R16_RESULTS) \
	  TIMING_SDC_FUNC="$(handoff_sdcs_1.6-889_func)" TIMING_SDC_SHIFT="$(handoff_sdcs_1.6-889_shift)"

# SPARE POOL
R16_SPARE_TABLE = $(R16_DIR)/spare_pool.tsv

.PHONY: check-spares-r16 check-spares-r16-placed check-spares-test-r16 r16-check-floorplan r16-check-cells

check-spares-r16: r16-final-def
	python3 scripts/check_spares.py $(R16_FINAL_DEF) --pool flow/spare_pool.tsv --reach 27 --table $(R16_SPARE_TABLE)

check-spares-r16-placed: r16-placed-def
	python3 scripts/check_spares.py $(R16_PLACED_DEF) --pool flow/spare_pool.tsv --reach 27

# The check must fail on copies of the layout with a spare removed, a spare gate's input on a logic
# net and a spare flop's output on a logic net.
check-spares-test-r16: r16-placed-def
	bash tests/spare_check.sh $(R16_PLACED_DEF) $(R16_DIR)/spare_check_test flow/spare_pool.tsv

r16-check-floorplan: r16-placed-def
	PLACED_DEF=$(R16_PLACED_DEF) FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

r16-check-cells: r16-placed-def
	$(MAKE) --no-print-directory check-cells CELLS_DEF=$(R16_PLACED_DEF) \
	  OUTLINE_REPORT=$(subst /results/,/reports/,$(R16_RESULTS))/2_outline.rpt

# HOLD BUFFERS
.PHONY: hold-buffers-r16

hold-buffers-r16: r16-final-def
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_RESULTS=$(R16_RESULTS) HOLD_BUFFERS_TSV=build/hold_buffers/hold_buffers_r16.tsv

# CHECKS ON EVERY LANDING
# The function checks, the synthesis and its proof, the floorplan and cell checks, the placed
# netlist's proof with the spares in, the spare pool and the early sign-off of both grades on the
# placed DEF.
R16_CHECKS = SYNTH_DIR=$(R16_SYNTH_DIR) RTL_FILES="$(R16_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)" \
  SYNTH_SDC=$(R13_SYNTH_SDC) CHECK_RESULTS=$(R16_RESULTS) FLOW_WORK=$(R16_WORK)

.PHONY: r16-equiv-placed r16-early r16-ci

r16-equiv-placed: r16-placed-def r16-sources
	$(MAKE) --no-print-directory equiv-placed $(R16_CHECKS) -o $(R16_RESULTS)/3_place.odb

r16-early: r16-placed-def r16-sources
	$(SIGNOFF) run $(R16_CONFIG) --early $(R16_PLACED_DEF) --out build/signoff/r16-early -j $(JOBS)
	$(SIGNOFF) run $(R16_889_CONFIG) --early $(R16_PLACED_DEF) --out build/signoff/r16-889-early -j $(JOBS)

r16-ci: bench-r16 coverage-r16 mutants-r16 r16-equiv r16-check-floorplan r16-check-cells r16-equiv-placed \
        check-spares-r16-placed check-spares-test-r16 r16-early
