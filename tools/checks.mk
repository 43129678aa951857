# PROJECT CHECKS
# The scripts write their own source lists and read the logs, and come back to check-sim for the
# simulator itself.
checks_default_goal := $(.DEFAULT_GOAL)

POPPY         ?= poppy
CHECK_THREADS ?= 4

CHECK_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/nmb/base)
CHECK_REPORTS ?= $(or $(FLOW_WORK),build/flow)/reports/asap7/nmb/base

X_AFTER_RESET_NETLIST ?= build/synth/nmb.v
SCAN_SHIFT_LAYOUT     ?= $(CHECK_RESULTS)/placed.def
POWER_IR_DIR          ?= build/signoff/nmb/ir
POWER_DEF             ?=
CELLS_DEF             ?= $(CHECK_RESULTS)/placed.def
OUTLINE_REPORT        ?= $(CHECK_REPORTS)/2_outline.rpt

.PHONY: checks x-after-reset scan-shift check-power check-cells check-sim

checks: x-after-reset scan-shift check-power check-cells

x-after-reset: $(X_AFTER_RESET_NETLIST)
	scripts/x_after_reset
	scripts/x_after_reset $(X_AFTER_RESET_NETLIST)

scan-shift: $(SCAN_SHIFT_LAYOUT)
	python3 scripts/scan_shift.py $(SCAN_SHIFT_LAYOUT)

check-power:
	python3 scripts/check_power.py --ir $(POWER_IR_DIR) $(if $(POWER_DEF),--def $(POWER_DEF))

check-cells: $(CELLS_DEF)
	CELLS_DEF=$(CELLS_DEF) OUTLINE_REPORT=$(OUTLINE_REPORT) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_cells.tcl

# SIMULATION
# Four states, and no cell timing, because the kit's models are only used for their function.
check-sim:
	$(POPPY) sim -f $(SIM_SOURCES) --top $(SIM_TOP) -nospecify --threads $(CHECK_THREADS) $(SIM_ARGS) > $(SIM_LOG) 2>&1

# PLACED NETLIST EQUIVALENCE
# The placed netlist has scan flops, stitched chains and repair buffers. It is proved against the
# same reference as synthesis, with scan_en held low and scan_out taken off both sides.
PLACED_ODB    ?= $(CHECK_RESULTS)/3_place.odb
PLACED_V      ?= $(CHECK_RESULTS)/placed.v
PLACED_EQUIV   = $(or $(FLOW_WORK),build/flow)/equiv

.PHONY: equiv-placed

$(PLACED_V): $(PLACED_ODB) flow/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR_EXE) -exit flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(PLACED_EQUIV)/pass: $(PLACED_V) $(EQUIV_DIR)/pass
	rm -rf $(PLACED_EQUIV)
	mkdir -p $(PLACED_EQUIV)/in
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(PLACED_EQUIV)/in/
	cp -r $(EQUIV_DIR)/in/hints $(PLACED_EQUIV)/in/hints
	python3 scripts/drop_port.py nmb scan_out $(PLACED_V) $(PLACED_EQUIV)/in/nmb.v
	cp $(EQUIV_DIR)/job.yaml $(PLACED_EQUIV)/job.yaml
	cd $$(realpath $(PLACED_EQUIV)) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h Verdict $(PLACED_EQUIV)/run.log || true
	touch $@

equiv-placed: $(PLACED_EQUIV)/pass

.DEFAULT_GOAL := $(checks_default_goal)
