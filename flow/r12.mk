# RELEASE 1.2: THE 1.1 FUNCTION WITH REGISTER CLOCK GATES
# The RTL is ECO 1's patched copy, synthesized with clock gates inferred on register enables, and
# placed and routed anew inside the 1.1 outline with the 1.1 pins.
R12_DIR        ?= build/r12
R12_GATE_BITS  ?= 4 16

# SYNTHESIS
R12_SYNTH_DIR   = $(R12_DIR)/synth
R12_NETLIST     = $(R12_SYNTH_DIR)/nmb.v
R12_SYNTH_ARGS  = SYNTH_DIR=$(R12_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" CLOCK_GATE_BITS="$(R12_GATE_BITS)"

.PHONY: r12-synth r12-equiv

r12-synth: eco-sources
	$(MAKE) --no-print-directory synth $(R12_SYNTH_ARGS)

r12-equiv: eco-sources
	$(MAKE) --no-print-directory equiv $(R12_SYNTH_ARGS)

ifneq ($(SYNTH_DIR),$(R12_SYNTH_DIR))
$(R12_NETLIST): r12-synth ;
endif

# PINS
# Every signal pin keeps its place in the 1.1 layout.
R12_PIN_FILE = $(R12_DIR)/pins.tcl

$(R12_PIN_FILE): $(ECO_FINAL_DEF) scripts/pin_file.py
	mkdir -p $(@D)
	python3 scripts/pin_file.py $< $@

# FLOW
# The flow configuration of the frozen layout, with the 1.2 netlist, the fixed pins and the
# stages that clock gates change.
R12_WORK      = $(CURDIR)/$(R12_DIR)/flow
R12_RESULTS   = $(R12_WORK)/results/asap7/nmb/base
R12_OVERRIDES = PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/pins_fixed.tcl NMB_PIN_FILE=$(abspath $(R12_PIN_FILE))
R12_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(R12_WORK) NUM_CORES=$(FLOW_CORES) \
  PNR_EXE=$(PNR_EXE) SYNTH_NETLIST=$(abspath $(R12_NETLIST)) SDC_FILE=$(FLOW_SDC) $(R12_OVERRIDES)

.PHONY: r12-place r12-cts r12-route r12-finish r12-final-def r12-flow-always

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

$(R12_RESULTS)/3_place.odb: $(R12_RESULTS)/1_2_yosys.v $(R12_PIN_FILE) flow/pins_fixed.tcl r12-flow-always
	$(R12_ORFS) place

$(R12_RESULTS)/4_cts.odb: $(R12_RESULTS)/3_place.odb r12-flow-always
	$(R12_ORFS) cts

$(R12_RESULTS)/5_route.odb: $(R12_RESULTS)/4_cts.odb r12-flow-always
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
