# RELEASE 1.2: THE 1.1 FUNCTION WITH REGISTER CLOCK GATES
# The RTL is ECO 1's patched copy (R12_RTL_FILES, made by the target R12_SOURCES), synthesized
# with clock gates inferred on register enables, and placed and routed anew inside the 1.1
# outline with the 1.1 pins.
R12_DIR        ?= build/r12
R12_GATE_BITS  ?= 4 16

# SYNTHESIS
R12_SYNTH_DIR   = $(R12_DIR)/synth
R12_NETLIST     = $(R12_SYNTH_DIR)/nmb.v
R12_RTL_FILES  ?= $(ECO_RTL_FILES)
R12_SOURCES    ?= eco-sources
R12_SYNTH_ARGS  = SYNTH_DIR=$(R12_SYNTH_DIR) RTL_FILES="$(R12_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)"

.PHONY: r12-synth r12-equiv

r12-synth: $(R12_SOURCES)
	$(MAKE) --no-print-directory synth $(R12_SYNTH_ARGS)

r12-equiv: $(R12_SOURCES)
	$(MAKE) --no-print-directory equiv $(R12_SYNTH_ARGS)

ifneq ($(SYNTH_DIR),$(R12_SYNTH_DIR))
$(R12_NETLIST): r12-synth ;
endif

# PINS
# Every signal pin keeps its place in the 1.1 layout. The pin file is committed, so that the 1.2
# flow needs no 1.1 layout, and sign-off holds it to one written again from the 1.1 final DEF.
R12_PIN_FILE       = flow/pins_1.1.tcl
R12_PIN_FILE_BUILT = $(R12_DIR)/pins_1.1.tcl

.PHONY: r12-pin-file

r12-pin-file: $(R12_PIN_FILE_BUILT)

$(R12_PIN_FILE_BUILT): $(ECO_FINAL_DEF) scripts/pin_file.py
	mkdir -p $(@D)
	python3 scripts/pin_file.py $< $@

# FLOW
# The flow configuration of the frozen layout, with the 1.2 netlist, the fixed pins and the
# stages that clock gates change.
R12_WORK      = $(CURDIR)/$(R12_DIR)/flow
R12_RESULTS   = $(R12_WORK)/results/asap7/nmb/base
R12_OVERRIDES = PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/pins_fixed.tcl NMB_PIN_FILE=$(abspath $(R12_PIN_FILE)) \
  NMB_SCAN_RESTITCH=$(CURDIR)/flow/scan_restitch.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre.tcl \
  HOLD_SLACK_MARGIN=$(R12_TREE_HOLD_MARGIN) GRT_HOLD_MARGIN=$(R12_GRT_HOLD_MARGIN) \
  NMB_SRAM_CLOCK_ADVANCE=$(R12_SRAM_CLOCK_ADVANCE) CTS_BUF_LIST="$(R12_CTS_BUFFERS)" \
  ROUTE_REPAIR_DESIGN=1 ROUTE_REPAIR_CASE_PORTS="scan_en=0 scan_mode=0"$(if $(R12_MORE_SETTINGS), $(R12_MORE_SETTINGS))

# Settings that another build of these rules adds (flow/r13.mk); none for release 1.2.
R12_MORE_SETTINGS ?=

# HOLD MARGINS
# Each stage before routing repairs only what its wire estimate shows to fail for certain: its
# margin is the largest pessimism of that estimate against the extracted wires (runs/hold_margins.rst).
# The repair on the extracted routed wires keeps the frozen flow's 10 ps, and mends slew and load
# there too, as the ECO's does. The test ports' nets are included, which the case analysis of the
# functional constraints would hide from it (sign-off read the scan enable's far pins at 338 ps
# against the slow corner's 320 ps).
R12_TREE_HOLD_MARGIN ?= -15
R12_GRT_HOLD_MARGIN  ?= -40

# TREE CELLS
# The frozen flow's three large SLVT buffers, and two smaller ones for the light leaves behind the
# clock gates, which the builder sizes by load.
R12_CTS_BUFFERS ?= BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL

# SRAM CLOCKS
# Buffers by which each SRAM's clock gate moves up the tree (specification, section Clock gating).
R12_SRAM_CLOCK_ADVANCE ?= 2

# STAGE SETTINGS
# The stock flow follows the dates of its hooks, not the values of these settings, so they are
# written to a file that is rewritten only when they change, and that the floorplan and the tree
# stage depend on.
R12_SETTINGS = $(R12_DIR)/settings.txt

$(R12_SETTINGS): r12-flow-always
	@mkdir -p $(@D)
	@echo '$(R12_OVERRIDES)' > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

R12_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(R12_WORK) NUM_CORES=$(FLOW_CORES) \
  PNR_EXE=$(PNR_EXE) SYNTH_NETLIST=$(abspath $(R12_NETLIST)) SDC_FILE=$(FLOW_SDC) $(R12_OVERRIDES) \
  NMB_STAGE_SETTINGS=$(abspath $(R12_SETTINGS))

.PHONY: r12-place r12-cts r12-route r12-finish r12-final-def r12-flow-always r12-picture

$(R12_RESULTS)/1_2_yosys.v: $(R12_NETLIST) $(FLOW_SDC)
	mkdir -p $(R12_RESULTS)
	$(R12_ORFS) $(R12_RESULTS)/clock_period.txt
	cp $(R12_NETLIST) $@
	cp $(FLOW_SDC) $(R12_RESULTS)/1_2_yosys.sdc
	touch $(R12_RESULTS)/1_1_yosys_canonicalize.rtlil
	touch $@ $(R12_RESULTS)/1_2_yosys.sdc

r12-place: $(R12_RESULTS)/3_place.odb
r12-cts: $(R12_RESULTS)/4_cts.odb
r12-route: $(R12_RESULTS)/5_route.odb
r12-finish: $(R12_RESULTS)/6_final.odb
r12-final-def: $(R12_RESULTS)/final.def

$(R12_RESULTS)/3_place.odb: $(R12_RESULTS)/1_2_yosys.v $(R12_PIN_FILE) flow/pins_fixed.tcl $(R12_SETTINGS) r12-flow-always
	$(R12_ORFS) place

$(R12_RESULTS)/4_cts.odb: $(R12_RESULTS)/3_place.odb flow/scan_restitch.tcl $(R12_SETTINGS) r12-flow-always
	$(R12_ORFS) cts

$(R12_RESULTS)/5_route.odb: $(R12_RESULTS)/4_cts.odb flow/grt_pre.tcl r12-flow-always
	$(R12_ORFS) route

$(R12_RESULTS)/6_final.odb: $(R12_RESULTS)/5_route.odb r12-flow-always
	$(R12_ORFS) finish

$(R12_RESULTS)/6_final.gds $(R12_RESULTS)/6_final.v: $(R12_RESULTS)/6_final.odb ;

R12_PLACED_DEF = $(R12_RESULTS)/placed.def
R12_FINAL_DEF  = $(R12_RESULTS)/final.def

$(R12_PLACED_DEF): $(R12_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(R12_FINAL_DEF): $(R12_RESULTS)/6_final.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

r12-flow-always: ;

# HOLD ERRORS OF THE ESTIMATES
# The hold slack of every endpoint of the routed layout under the tree's and global route's
# estimates and on the extracted wires, and the errors by class (runs/hold_margins.rst).
R12_HOLD_DIR = $(R12_DIR)/hold

.PHONY: r12-hold-loss

r12-hold-loss: $(R12_RESULTS)/6_final.odb scripts/hold_slacks.tcl scripts/hold_loss.py
	mkdir -p $(R12_HOLD_DIR)
	for parasitics in placement global_routing $(R12_RESULTS)/6_final.spef; do \
	  HOLD_STAGE=6_final HOLD_PARASITICS=$$parasitics HOLD_OUT=$(abspath $(R12_HOLD_DIR))/$$(basename $$parasitics .spef).tsv \
	    $(R12_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_slacks.tcl RUN_LOG_NAME_STEM=hold_slacks_$$(basename $$parasitics .spef) \
	    > /dev/null || exit 1; \
	done
	python3 scripts/hold_loss.py --final $(R12_HOLD_DIR)/6_final.tsv \
	  --estimate tree=$(R12_HOLD_DIR)/placement.tsv --estimate grt=$(R12_HOLD_DIR)/global_routing.tsv

# ENABLE TIMING AT THE CLOCK GATES
# Setup and hold at every gate's enable and the gate's lead on its flops, at the slow corner of
# the routed layout, with the worst enable and the range of leads of the register gates.
R12_GATE_ENABLES = $(R12_DIR)/gate_enables.tsv

.PHONY: r12-gate-enables

r12-gate-enables: $(R12_RESULTS)/6_final.odb scripts/gate_enables.tcl
	GATE_CORNER=slow GATE_OUT=$(abspath $(R12_GATE_ENABLES)) $(R12_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/gate_enables.tcl \
	  RUN_LOG_NAME_STEM=gate_enables > /dev/null
	tail -n +2 $(R12_GATE_ENABLES) | sort -t$$'\t' -k3,3g | awk -F'\t' 'NR == 1 { print "worst enable:", $$1, "with", $$2, "flops, setup", $$3, "ps, lead", $$7, "ps" }'
	awk -F'\t' 'NR > 1 && $$1 !~ /u_clock_gate/ && $$7 != "-" { n++; sum += $$7; if (n == 1 || $$7 < low) low = $$7; if ($$7 > high) high = $$7 } \
	  END { if (!n) exit 1; printf "leads of %d register gates: %.1f to %.1f ps, mean %.1f ps\n", n, low, high, sum / n }' $(R12_GATE_ENABLES)

# PICTURE
r12-picture: $(R12_WORK)/routed.png

$(R12_WORK)/routed.png: $(R12_FINAL_DEF) $(CURDIR)/flow/picture.py
	PLACED_DEF=$< PICTURE=$@ klayout -zz -r $(CURDIR)/flow/picture.py
