FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# DESIGN
export DESIGN_NAME     = nmb
export DESIGN_NICKNAME = nmb
export PLATFORM        = asap7

# Both come from the tools include: the router binary and the synthesized netlist.
export OPENROAD_EXE        = $(PNR_EXE)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/nmb_func.sdc

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The platform assigns DONT_USE_CELLS after this file is read, so only an override sticks.
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SENSOR_LEF       ?= $(PROJECT_ROOT)/views/droop_thermal_sensor.lef
SENSOR_SLOW_LIB  ?= $(PROJECT_ROOT)/views/droop_thermal_sensor_ss.lib
SENSOR_FAST_LIB  ?= $(PROJECT_ROOT)/views/droop_thermal_sensor_ff.lib

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SENSOR_SLOW_LIB)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_FAST_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export SENSOR_TCL            = $(FLOW_SCRIPTS)/sensor.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_SCRIPTS)/sensor_supply.tcl

export START_UTILIZATION     = 0.53
# Frozen at RTL freeze from 53% of 4,476.1 um2 of cells (scan flops counted) and 26,781.1 um2 of
# macros; the outline script reports what a changed netlist would give.
export FROZEN_CORE_SIZE      = 343.440 171.720
export WEST_LOGIC_WIDTH      = 40
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export SENSOR_HALO           = 3

# The grid generator drops the second of two 1.6 um straps that stand 2 um or less apart, so M9
# pairs keep at least 8 um between centres. At 8 um every channel gets two pairs, and no point of
# a rail lies more than 8 um from a stack of its own net.
export POWER_STRAP_WIDTH     = 1.6
export POWER_STRAP_SPACING   = 2.4
export POWER_M8_PITCH        = 20
export POWER_M9_PITCH        = 8
export POWER_M9_COLUMN_PITCH = 8
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export SCAN_CHAINS                   = 16
export SCAN_HCLK_CHAINS              = 1
export GPL_TIMING_DRIVEN             = 1
# The west logic is about half the cell area and has 40 um of width. At a lower density it spread
# over the first channels, and the order check and sequencer paths crossed 150 um and more.
export PLACE_DENSITY                 = 0.65
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# SLVT buffers take about a quarter off the stock tree's insertion delay, and with it the derated
# part of every clock path.
export PRE_CTS_TCL                   = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_BUF_LIST                  = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING        = 1
# The flow clears the routing layers and the macro halo before the tree stage, which needs both.
export NMB_ROUTING_LAYERS            = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export NMB_MACRO_HALO                = $(MACRO_ROWS_HALO_X)
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/cts_post.tcl
export NMB_SDC                      ?= $(SDC_FILE)
export HOLD_SLACK_MARGIN             = 20

# ROUTING
export ROUTING_LAYER_ADJUSTMENT      = 0.2

# Setup and hold repaired again on the extracted routed wires, in ps. The stock flow drops
# HOLD_SLACK_MARGIN before this stage, so the step has margins of its own.
export PRE_FILLCELL_TCL              = $(FLOW_SCRIPTS)/route_repair.tcl
export ROUTE_REPAIR_SETUP_MARGIN     = 20
export ROUTE_REPAIR_HOLD_MARGIN      = 10

# FINISH
export PRE_FINAL_REPORT_TCL          = $(FLOW_SCRIPTS)/final_report_pre.tcl

# The sensor is a black box with no layout of ours, like the kit's SRAMs.
export GDS_ALLOW_EMPTY               = fakeram.*|droop_thermal_sensor
export SKIP_REPORT_METRICS           = 1

# STAGE INPUTS
# The stock flow does not list hooks and settings as prerequisites, so a changed one would not
# rerun its stage.
FLOW_RESULTS_DIR = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(FLOW_RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(DESIGN_CONFIG) $(NMB_STAGE_SETTINGS)
$(FLOW_RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(SENSOR_TCL)
$(FLOW_RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PDN_TCL) $(POST_PDN_TCL)
$(FLOW_RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(FLOW_RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(NMB_PIN_FILE)
$(FLOW_RESULTS_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(FLOW_RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(FLOW_RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(NMB_SCAN_RESTITCH) $(NMB_STAGE_SETTINGS)
$(FLOW_RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
$(FLOW_RESULTS_DIR)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL)
