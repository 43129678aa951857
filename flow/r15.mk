# RELEASE 1.5: A METAL-ONLY CHANGE OF THE 1.4 LAYOUT (ECO 2)
# ALARM_SEEN in DROOP_PEAK[16] and ID version 3, wired through the spare-cell pool of 1.4 with every
# cell of 1.4 in its place (specification, section ECO 2). The ECO's sources are copies of 1.4's,
# that is the frozen RTL, bench and model with ECO 1's patches, and then ECO 2's patches.
R15_DIR      = build/r15
ECO2_DIR     = build/eco2
ECO2_SOURCES = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_bench.patch

.PHONY: eco2-sources

eco2-sources: $(ECO2_SOURCES)/patched

$(ECO2_SOURCES)/patched: $(ECO_ORIGINAL) $(ECO2_PATCHES)
	rm -rf $(ECO2_DIR)/src.new
	mkdir -p $(ECO2_DIR)/src.new
	cp --parents $(ECO_ORIGINAL) $(ECO2_DIR)/src.new
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_DIR)/src.new < $$patch || exit 1; done
	mkdir -p $(ECO2_SOURCES)
	cd $(ECO2_DIR)/src.new && for file in $$(find . -name '*.sv'); do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; done
	rm -rf $(ECO2_DIR)/src.new
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Release 1.3's script, settings and 800 ps constraints, as for the 1.4 netlist, so only the change
# differs. The netlist is the reference of the layout's proof (files.synth) and of the patch plan.
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCES)/,$(FROZEN_RTL))
R15_SYNTH_DIR  = $(R15_DIR)/synth
R15_NETLIST    = $(R15_SYNTH_DIR)/nmb.v
R15_SYNTH_ARGS = SYNTH_DIR=$(R15_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)" \
  SYNTH_SDC=$(R13_SYNTH_SDC)

.PHONY: r15-synth r15-equiv

r15-synth: eco2-sources $(R13_SYNTH_SDC)
	$(MAKE) --no-print-directory synth $(R15_SYNTH_ARGS)

r15-equiv: eco2-sources $(R13_SYNTH_SDC)
	$(MAKE) --no-print-directory equiv $(R15_SYNTH_ARGS)

ifneq ($(SYNTH_DIR),$(R15_SYNTH_DIR))
$(R15_NETLIST): r15-synth ;
endif

# CONSTRAINTS
# The 1.4 files of each grade, and one file more that gives the spare flop of the new snapshot bit
# the snapshot registers' crossing bound. The flow reads the 800 ps set, as 1.4's did.
R15_SDCS_func      = $(R13_SDCS_func) constraints/nmb_1g25_eco2.sdc
R15_SDCS_shift     = $(R13_SDCS_shift) constraints/nmb_1g25_eco2.sdc
R15_889_SDCS_func  = constraints/nmb_func.sdc constraints/nmb_1g25_reset.sdc constraints/nmb_eco2.sdc
R15_889_SDCS_shift = constraints/nmb_shift.sdc constraints/nmb_shift_gates.sdc constraints/nmb_eco2.sdc
R15_SDCS_flow      = $(R13_SDCS_flow) constraints/nmb_1g25_eco2.sdc
R15_FLOW_SDC       = $(R15_DIR)/nmb_r15_flow.sdc

$(R15_FLOW_SDC): r13-always $(R15_SDCS_flow)
	@mkdir -p $(@D)
	@cat $(R15_SDCS_flow) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# METAL-ONLY PATCH
# A copy of the 1.4 final database takes the table's connections twice: once to be written with the
# table's nets unrouted and every other wire as it was, and once in a scratch session that holds
# every other net as special wires and routes the table's nets alone. Their wiring is spliced into
# the first, and the flow's report and GDS steps follow. No placement, tree, repair or fill step runs.
ECO2_TABLE   = eco/eco2_spares.tsv
R15_WORK     = $(CURDIR)/$(R15_DIR)/flow
R15_RESULTS  = $(R15_WORK)/results/asap7/nmb/base
R15_LOGS     = $(R15_WORK)/logs/asap7/nmb/base
R15_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(R15_WORK) NUM_CORES=$(FLOW_CORES) \
  PNR_EXE=$(PNR_EXE) SYNTH_NETLIST=$(abspath $(R15_NETLIST)) SDC_FILE=$(abspath $(R15_FLOW_SDC))
R15_ECO2     = ECO2_TABLE=$(CURDIR)/$(ECO2_TABLE) ECO2_NETS=$(R15_WORK)/eco2_nets.txt ECO2_TOP_LAYER=M4
R15_FINAL_DEF = $(R15_RESULTS)/final.def

.PHONY: r15-route r15-finish r15-final-def

r15-route: r14-final-def $(R15_FLOW_SDC)
	$(MAKE) --no-print-directory $(R15_RESULTS)/5_route.odb

r15-finish r15-final-def: r14-final-def $(R15_FLOW_SDC)
	$(MAKE) --no-print-directory $(R15_FINAL_DEF)

$(R15_RESULTS)/5_route.odb: $(R14_RESULTS)/6_final.odb $(R15_FLOW_SDC) $(ECO2_TABLE) flow/eco2_patch.tcl flow/eco2_load.tcl scripts/eco2_splice.py
	rm -rf $(R15_WORK)
	mkdir -p $(R15_RESULTS) $(R15_LOGS)
	cp $(R14_RESULTS)/6_final.odb $(R15_RESULTS)/5_1_grt.odb
	cp $(R15_FLOW_SDC) $(R15_RESULTS)/5_1_grt.sdc
	$(R15_ECO2) ECO2_STEP=patch ECO2_DEF=$(R15_WORK)/eco2_patched.def \
	  $(R15_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2_patch.tcl RUN_LOG_NAME_STEM=5_2_eco2_patch > /dev/null \
	  || { tail -30 $(R15_LOGS)/5_2_eco2_patch.log; exit 1; }
	$(R15_ECO2) ECO2_STEP=scratch ECO2_DEF=$(R15_WORK)/eco2_routed.def \
	  $(R15_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2_patch.tcl RUN_LOG_NAME_STEM=5_2_eco2_route > /dev/null \
	  || { tail -30 $(R15_LOGS)/5_2_eco2_route.log; exit 1; }
	python3 scripts/eco2_splice.py $(R15_WORK)/eco2_patched.def $(R15_WORK)/eco2_routed.def \
	  $(R15_WORK)/eco2_nets.txt $(R15_WORK)/eco2_spliced.def
	ECO2_DEF=$(R15_WORK)/eco2_spliced.def \
	  $(R15_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2_load.tcl RUN_LOG_NAME_STEM=5_3_eco2_load > /dev/null \
	  || { tail -30 $(R15_LOGS)/5_3_eco2_load.log; exit 1; }
	cp $(R15_FLOW_SDC) $(R15_RESULTS)/5_route.sdc
	test -f $@

$(R15_RESULTS)/6_final.odb: $(R15_RESULTS)/5_route.odb
	$(R15_ORFS) do-finish
	$(R15_ORFS) do-gds

$(R15_RESULTS)/6_final.gds $(R15_RESULTS)/6_final.v: $(R15_RESULTS)/6_final.odb ;

$(R15_FINAL_DEF): $(R15_RESULTS)/6_final.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# FUNCTION OF ECO 2
# The lock, design, bench, coverage and mutant checks on the patched RTL, under the 1.25 GHz
# grade's configuration.
.PHONY: bench-eco2 mutants-eco2 coverage-eco2

bench-eco2: eco2-sources
	$(SIGNOFF) run $(R15_CONFIG) --only lock,design,bench --out build/signoff/bench-eco2 -j $(JOBS)

mutants-eco2: eco2-sources
	$(SIGNOFF) run $(R15_CONFIG) --only mutants --out build/signoff/mutants-eco2 -j $(JOBS)

coverage-eco2: eco2-sources
	$(SIGNOFF) run $(R15_CONFIG) --only coverage --out build/signoff/coverage-eco2 -j $(JOBS)

# VIEWS
HANDOFF_1_5     = HANDOFF_RESULTS=$(R15_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.5 HANDOFF_RELEASE=1.5
HANDOFF_1_5_889 = HANDOFF_RESULTS=$(R15_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff-1.5-889 HANDOFF_RELEASE=1.5-889

.PHONY: handoff-1.5 handoff-views-1.5

handoff-1.5: r15-final-def
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_5)
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_5_889)

handoff-views-1.5: r15-final-def
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_5)
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_5_889)

# TIMING BY MODE AND CORNER
.PHONY: timing-corners-r15 timing-corners-r15-889

timing-corners-r15: r15-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R15_RESULTS) \
	  TIMING_SDC_FUNC="$(R15_SDCS_func)" TIMING_SDC_SHIFT="$(R15_SDCS_shift)"

timing-corners-r15-889: r15-final-def
	$(MAKE) --no-print-directory timing-corners TIMING_RESULTS=$(R15_RESULTS) \
	  TIMING_SDC_FUNC="$(R15_889_SDCS_func)" TIMING_SDC_SHIFT="$(R15_889_SDCS_shift)"

# PICTURE
# The floorplan picture with the spares that the table takes drawn like an ECO's new cells.
.PHONY: r15-picture

r15-picture: r15-final-def
	$(MAKE) --no-print-directory $(R15_WORK)/r15.png

$(R15_WORK)/r15.png: $(R15_FINAL_DEF) flow/picture.py $(ECO2_TABLE)
	PLACED_DEF=$< USED_SPARES=$(CURDIR)/$(ECO2_TABLE) PICTURE=$@ PICTURE_ZOOM=$(R15_WORK)/r15_zoom.png \
	  klayout -zz -r $(CURDIR)/flow/picture.py

# SPARE POOL AFTER THE CHANGE
# The used spares must be connected as the table says and every free one must stay on its tie.
# The placed 1.4 DEF, which CI builds, must hold each spare of the table, of the table's kind.
.PHONY: check-spares-r15 check-spares-r15-kinds check-spares-test-r15 r15-check-floorplan

R15_SPARE_TABLE = $(R15_DIR)/spare_pool.tsv

check-spares-r15: r15-final-def
	python3 scripts/check_spares.py $(R15_FINAL_DEF) --pool flow/spare_pool.tsv --reach 27 --used $(ECO2_TABLE) \
	  --table $(R15_SPARE_TABLE)

check-spares-r15-kinds: r14-placed-def
	python3 scripts/check_spares.py $(R14_PLACED_DEF) --pool flow/spare_pool.tsv --reach 27 --used $(ECO2_TABLE) --kinds-only

# The check must also fail on copies of the 1.5 layout with a used spare's input on another net.
check-spares-test-r15: r15-final-def
	bash tests/spare_check.sh $(R15_FINAL_DEF) $(R15_DIR)/spare_check_test flow/spare_pool.tsv $(ECO2_TABLE)

# The floorplan check reads the final DEF, whose chains hold three spare flops, with 1.4's placed
# DEF for the starting utilization.
r15-check-floorplan: r15-final-def r14-placed-def
	START_DEF=$(R14_PLACED_DEF) PLACED_DEF=$(R15_FINAL_DEF) FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

# HOLD BUFFERS
# The change adds no cell, so 1.5 has 1.4's buffers, counted on its own final DEF.
.PHONY: hold-buffers-r15

hold-buffers-r15: r15-final-def
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_RESULTS=$(R14_RESULTS) HOLD_BUFFERS_DEF=$(R15_FINAL_DEF) \
	  HOLD_BUFFERS_TSV=build/hold_buffers/hold_buffers_r15.tsv

# CHECKS ON EVERY LANDING
# ECO 2's function checks on the patched RTL, and the table against the placed 1.4 DEF.
.PHONY: r15-ci

r15-ci: bench-eco2 coverage-eco2 mutants-eco2 check-spares-r15-kinds

# MASKS
# The layers whose shapes differ between the 1.4 and 1.5 GDS, by XOR layer by layer.
.PHONY: r15-masks

r15-masks: r15-final-def
	python3 scripts/gds_layers.py $(R14_RESULTS)/6_final.gds $(R15_RESULTS)/6_final.gds \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt | tee $(R15_DIR)/masks.txt

# WIRING KEPT
# Every net outside the table's keeps its pins and wiring, clock nets included.
.PHONY: r15-wiring

r15-wiring: r15-final-def
	python3 scripts/compare_wiring.py $(R14_FINAL_DEF) $(R15_FINAL_DEF) --nets $(R15_WORK)/eco2_nets.txt \
	  | tee $(R15_DIR)/wiring.txt; test $${PIPESTATUS[0]} -eq 0

# NEW PATHS
# Setup and hold at SS and FF of every path that ends at a pin of the table, in both modes of both
# grades, on the extracted wires.
R15_NEW_PATH_ENDS = spare_c27_flop0/D spare_c28_flop0/D spare_c29_flop0/D spare_c27_flop0/SI spare_c28_flop0/SI \
  spare_c29_flop0/SI u_build.g_word[5].g_wide.written_counts[19]$$_DFF_P_/SI u_regs.status_snapshot[1]$$_DFFE_PP_/SI \
  u_regs.config_transfer[6]$$_DFFE_PP_/SI ahb_hrdata[16] ahb_hrdata[4]
R15_NEW_PATHS = $(R15_DIR)/new_paths
r15_sdcs_800_func  = $(R15_SDCS_func)
r15_sdcs_800_shift = $(R15_SDCS_shift)
r15_sdcs_889_func  = $(R15_889_SDCS_func)
r15_sdcs_889_shift = $(R15_889_SDCS_shift)

.PHONY: r15-new-paths

r15-new-paths: r15-final-def
	mkdir -p $(R15_NEW_PATHS)
	for grade in 800 889; do for mode in func shift; do \
	  case $$grade-$$mode in 800-func) sdc="$(r15_sdcs_800_func)";; 800-shift) sdc="$(r15_sdcs_800_shift)";; \
	    889-func) sdc="$(r15_sdcs_889_func)";; 889-shift) sdc="$(r15_sdcs_889_shift)";; esac; \
	  NEW_PATHS_DEF=$(R15_FINAL_DEF) NEW_PATHS_SPEF=$(R15_RESULTS)/6_final.spef NEW_PATHS_SDC="$$sdc" \
	    NEW_PATHS_MODE=$$mode NEW_PATHS_OUT=$(R15_NEW_PATHS)/$${grade}_$$mode.tsv NEW_PATHS_ENDPOINTS='$(R15_NEW_PATH_ENDS)' \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) scripts/new_paths.tcl > $(R15_NEW_PATHS)/$${grade}_$$mode.log 2>&1 \
	    || { tail -20 $(R15_NEW_PATHS)/$${grade}_$$mode.log; exit 1; }; \
	  if grep -q unconstrained $(R15_NEW_PATHS)/$${grade}_$$mode.tsv; then echo "FAIL  unconstrained end in $${grade}_$$mode"; exit 1; fi; \
	done; done
	awk -F'\t' 'FNR > 1 && $$5 < 0 { print "FAIL  " FILENAME ": " $$0; bad = 1 } END { exit bad }' $(R15_NEW_PATHS)/*.tsv
	@echo "PASS  every path to the table's pins meets setup and hold at SS and FF in both modes of both grades"
