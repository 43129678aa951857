# ECO 1: DROOP_PEAK AND ID VERSION 2
# The frozen RTL, bench and model stay as they are, and the ECO's sources are copies with the patches
# in eco/ applied. A copy is rewritten only when its contents change, so later steps follow contents.
ECO_DIR      = build/eco1
ECO_SOURCES  = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_ORIGINAL = $(RTL_FILES) tb/nmb_tb.sv model/nmb_model.sv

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
