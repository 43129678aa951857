# TOOLS
included_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

SYNTH    = $(GATESYN)
SIM      = $(POPPY) sim
VERILATE = $(POPPY) verilate
EQUIV    = $(EQCHECK) --config

# The stock flow runs laypnr in place of openroad (OPENROAD_EXE) and takes SYNTH_NETLIST as its synthesis.
PNR_EXE := $(shell command -v $(LAYPNR))
PNR      = $(PNR_EXE)

# SYNTHESIS
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/nmb.v
SYNTH_SDC     ?= constraints/nmb_func.sdc
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SYNTH_INPUTS   = tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) views/droop_thermal_sensor_ss.lib views/droop_thermal_sensor.lef

# Checkouts are laid anew, so synthesis follows the inputs' contents, not their dates. The stamp is
# rewritten only when the hash of the tool, the lane count and the inputs changes. The scratch
# file has the shell's process number, so that flows started side by side do not race on it.
$(SYNTH_DIR)/inputs.sha256: synth_input_hash
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo LANES=$(LANES); $(if $(CLOCK_GATE_BITS),echo CLOCK_GATE_BITS=$(CLOCK_GATE_BITS);) sha256sum $(SYNTH_INPUTS); } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	SYNTH_SDC=$(SYNTH_SDC) $(if $(LANES),LANES=$(LANES)) $(if $(CLOCK_GATE_BITS),CLOCK_GATE_BITS='$(CLOCK_GATE_BITS)') $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/nmb_summary.txt

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the resolved folder
# with its inputs one level below. scan_out leaves both sides, because the chains end on it and the RTL
# ties it low.
EQUIV_DIR   = $(SYNTH_DIR)/equiv
EQUIV_HINTS = $(if $(CLOCK_GATE_BITS),hints,stages)

$(EQUIV_DIR)/pass: $(SYNTH_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top nmb $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) --remove-port scan_out --threads 4 \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e '/^module/,/);/ s/\<scan_out\>, *//' -e 's/^\( *\)output\( *\[[0-9:]*\]\)\? *scan_out;/\1wire\2 scan_out;/' \
	  $(SYNTH_NETLIST) > $(EQUIV_DIR)/in/nmb.v
	cp -r $(SYNTH_DIR)/$(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd,)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/in/hints/hints.lec >> $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h Verdict $(EQUIV_DIR)/run.log || true
	touch $@

.PHONY: synth equiv synth_input_hash
synth: $(SYNTH_NETLIST)
equiv: $(EQUIV_DIR)/pass

# Including this file leaves the default goal to the Makefile.
.DEFAULT_GOAL := $(included_default_goal)
