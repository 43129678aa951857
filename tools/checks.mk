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

.DEFAULT_GOAL := $(checks_default_goal)
