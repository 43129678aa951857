# ECO 1: DROOP_PEAK AND ID VERSION 2
# The frozen RTL, bench and model stay as they are, and the ECO's sources are copies with the patches
# in eco/ applied. A copy is rewritten only when its contents change, so later steps follow contents.
ECO_DIR      = build/eco1
ECO_SOURCES  = $(ECO_DIR)/src
ECO_PATCHES  = eco/bench.patch eco/rtl.patch
FROZEN_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_ORIGINAL = $(FROZEN_RTL) tb/nmb_tb.sv model/nmb_model.sv

.PHONY: eco-sources

eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/patched: $(ECO_ORIGINAL) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp --parents $(ECO_ORIGINAL) $(ECO_DIR)/src.new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/src.new < $$patch || exit 1; done
	mkdir -p $(ECO_SOURCES)
	cd $(ECO_DIR)/src.new && for file in $$(find . -name '*.sv'); do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; done
	rm -rf $(ECO_DIR)/src.new
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen netlist, so only the change differs.
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(FROZEN_RTL))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/nmb.v

.PHONY: eco-synth eco-plan eco-route eco-finish eco-final-def eco-picture

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The recursive call builds the netlist by the synthesis rule itself.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): eco-synth ;
endif

# PATCH PLAN
# The changed and new endpoints' cones, from the frozen and the patched netlist.
ECO_PLAN = $(ECO_DIR)/plan/plan.tcl

eco-plan: $(ECO_PLAN)

$(ECO_PLAN): $(SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --liberty $(SYNTH_DIR)/liberty.txt --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) \
	  --plan $@.tmp --report $(@D)/cones.rpt
	mv $@.tmp $@

# ECO ON THE ROUTED DATABASE
# The patch is placed and routed on a copy of the frozen final database in a flow work area of its
# own. The stock flow then repairs on the extracted wires, fills and streams the GDS as for the
# frozen layout.
ECO_WORK    = $(CURDIR)/$(ECO_DIR)/flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/nmb/base
ECO_LOGS    = $(ECO_WORK)/logs/asap7/nmb/base
ECO_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(FLOW_CORES) \
  PNR_EXE=$(PNR_EXE) SYNTH_NETLIST=$(abspath $(ECO_NETLIST)) SDC_FILE=$(FLOW_SDC)
ECO_FINAL_DEF = $(ECO_RESULTS)/final.def

eco-route: $(ECO_RESULTS)/5_2_route.odb
eco-finish: $(ECO_RESULTS)/6_final.odb
eco-final-def: $(ECO_FINAL_DEF)

$(ECO_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_PLAN) flow/eco_patch.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_TAG=eco1 ECO_REPORT=$(ECO_WORK)/eco_patch.rpt ECO_KEEP=$(ECO_WORK)/start_cells.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null \
	  || { tail -30 $(ECO_LOGS)/5_2_eco.log; exit 1; }
	test -f $@

# The repair on the extracted wires also mends slew and load, changes only the cells of ends that
# miss its margins, and leaves every cell of the start as it is.
ECO_REPAIR = ROUTE_REPAIR_DESIGN=1 ROUTE_REPAIR_KEEP=$(ECO_WORK)/start_cells.txt \
  ROUTE_REPAIR_SETUP_ARGS="-few_cells -skip_cell_moves -skip_placing_again -skip_last_gasp" \
  ROUTE_REPAIR_HOLD_ARGS="-hold_missed_only -skip_cell_moves -skip_placing_again"

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_2_route.odb flow/route_repair.tcl
	$(ECO_ORFS) $(ECO_REPAIR) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ECO_ORFS) do-gds

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# PICTURE OF THE CHANGE
eco-picture: $(ECO_WORK)/eco.png

# The floorplan picture's script, with the ECO's new cells on a layer of their own.
$(ECO_WORK)/eco.png: $(ECO_FINAL_DEF) flow/picture.py
	PLACED_DEF=$< ECO_START=$(ECO_WORK)/start_cells.txt PICTURE=$@ PICTURE_ZOOM=$(ECO_WORK)/eco_zoom.png \
	  klayout -zz -r $(CURDIR)/flow/picture.py
