FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/nmb/base
FLOW_SDC     ?= $(CURDIR)/constraints/nmb_func.sdc
FLOW_CORES   ?= 4

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  PNR_EXE=$(PNR_EXE) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(FLOW_SDC) $(FLOW_OVERRIDES)

.PHONY: floorplan place cts route finish final-def check-floorplan placed-picture routed-picture flow-always

# NETLIST IMPORT
# The stock flow copies a given netlist on every call and then redoes every stage. Copying it here,
# and marking the canonical netlist as built, leaves make to rerun only stages whose inputs changed.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FLOW_SDC)
	$(if $(SYNTH_NETLIST),,$(error SYNTH_NETLIST names no netlist))
	mkdir -p $(FLOW_RESULTS)
	$(ORFS) $(FLOW_RESULTS)/clock_period.txt
	cp $(SYNTH_NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	touch $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil
	touch $@ $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGES
# The stock flow decides which of its stages are stale, so it is always asked. Its database keeps
# its time stamp when nothing changed, and the DEF and picture then stay as they are.
floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v flow-always
	$(ORFS) place

cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow-always
	$(ORFS) cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow-always
	$(ORFS) route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb flow-always
	$(ORFS) finish

flow-always: ;

# The router's database is read only by the router, so the checks and the picture take DEF.
PLACED_DEF = $(FLOW_RESULTS)/placed.def

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# The stock flow's own 6_final.def leaves out the routing blockages, which the checks read.
FINAL_DEF = $(FLOW_RESULTS)/final.def

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

final-def: $(FINAL_DEF)

# CHECKS AND PICTURE
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$< FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

placed-picture: $(FLOW_WORK)/placed.png

# The GUI's save_image writes no file on this machine, so KLayout draws the picture.
$(FLOW_WORK)/placed.png: $(PLACED_DEF) $(CURDIR)/flow/picture.py
	PLACED_DEF=$< PICTURE=$@ klayout -zz -r $(CURDIR)/flow/picture.py

routed-picture: $(FLOW_WORK)/routed.png

$(FLOW_WORK)/routed.png: $(FINAL_DEF) $(CURDIR)/flow/picture.py
	PLACED_DEF=$< PICTURE=$@ klayout -zz -r $(CURDIR)/flow/picture.py
