# HAND-OFF VIEWS
HANDOFF_DIR     ?= $(CURDIR)/build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CORNERS  = ss ff
HANDOFF_VIEWS    = $(addprefix $(HANDOFF_DIR)/,nmb.gds nmb.v nmb_func.sdc nmb_shift.sdc nmb.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),nmb_$(corner).spef nmb_$(corner).lib))
READBACK_EXE    ?= $(shell command -v openroad)

.PHONY: handoff handoff-views check-abstract readback

handoff: handoff-views check-abstract readback
handoff-views: $(HANDOFF_VIEWS)
check-abstract: $(HANDOFF_WORK)/abstract.pass
readback: $(HANDOFF_WORK)/readback.pass

# The finish stage writes these together with the final database.
$(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.odb ;

# COPIES
$(HANDOFF_DIR)/nmb.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/nmb.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/nmb_func.sdc $(HANDOFF_DIR)/nmb_shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/nmb.lef: $(FLOW_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$< LEF_FILE=$@ $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/handoff_lef.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_WORK)/abstract.pass: $(HANDOFF_DIR)/nmb.lef $(FINAL_DEF) doc/interface.rst scripts/check_abstract.py
	python3 scripts/check_abstract.py $< $(FINAL_DEF) | tee $(HANDOFF_WORK)/check_abstract.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# PARASITICS AND TIMING MODELS
# Each corner runs in a session of its own, since a session with both corners loaded writes the slow
# delays into the fast model. The model's SDC has no driving cell, because the model would otherwise
# count the driver on the clock port into every arc.
$(HANDOFF_WORK)/nmb_func_model.sdc: constraints/nmb_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/nmb_%.spef $(HANDOFF_DIR)/nmb_%.lib: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_WORK)/nmb_func_model.sdc flow/handoff_corner.tcl
	HANDOFF_CORNER=$(if $(filter ss,$*),slow,fast) ODB_FILE=$(FLOW_RESULTS)/6_final.odb \
	  MODEL_SDC=$(HANDOFF_WORK)/nmb_func_model.sdc SPEF_FILE=$(HANDOFF_DIR)/nmb_$*.spef \
	  MODEL_FILE=$(HANDOFF_DIR)/nmb_$*.lib LIBRARY_NAME=nmb_$* REPORT_FILE=$(HANDOFF_WORK)/ports_$*.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_corner.tcl LOG_DIR=$(HANDOFF_WORK) RUN_LOG_NAME_STEM=corner_$* \
	  > /dev/null || { tail -20 $(HANDOFF_WORK)/corner_$*.log; exit 1; }

# READBACK
# The parent's view of two blocks is read in OpenROAD itself, as an integrator without the router would.
$(HANDOFF_WORK)/readback.pass: $(HANDOFF_DIR)/nmb.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nmb_$(corner).lib) \
                               scripts/readback.tcl scripts/readback_top.v scripts/readback_top.sdc
	rm -f $@
	HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(HANDOFF_WORK) \
	  $(ORFS) run OPENROAD_EXE=$(READBACK_EXE) RUN_SCRIPT=$(CURDIR)/scripts/readback.tcl LOG_DIR=$(HANDOFF_WORK) \
	  RUN_LOG_NAME_STEM=readback | grep -E '^(PASS|FAIL|readback)'; test $${PIPESTATUS[0]} -eq 0
	touch $@
