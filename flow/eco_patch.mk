# Change of function for a metal change: the patches in eco/ applied to a copy of the sources, and its synthesis

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/txf.v

# Everything the bench, the model and synthesis read; documents stay with the base
ECO_COPIED = $(shell git ls-files rtl tb model models tests design.json)

.PHONY: eco_src eco_synth

$(STAMP_DIR)/eco_src.sha: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design_json.py,)

# A patch that doesn't apply cleanly stops the build, and so does a missing one, since a copy without a patch
# would only repeat the sources.
$(ECO_DESIGN_JSON): $(STAMP_DIR)/eco_src.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/ (eco/*.patch), so there is no changed copy to build"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -F0 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

eco_src: $(ECO_DESIGN_JSON)

# Synthesis of the patched RTL, with the base's script and constraints: the netlist that equivalence holds
# the changed layout to
$(STAMP_DIR)/eco_synth.sha: $(ECO_DESIGN_JSON) $(PLATFORM_DIR)/.built FORCE
	$(call content_stamp,$(ECO_DESIGN_JSON) $(STAMP_DIR)/eco_src.sha tools/synth.tcl $(SDC_FILES) $(STAMP_DIR)/platform.sha,$(SLVT_MAX_PCT))

$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=txf \
	    SYNTH_FILES="$$(tclsh scripts/design_files.tcl files $(ECO_DESIGN_JSON))" \
	    SYNTH_INCLUDE_DIRS="$$(tclsh scripts/design_files.tcl inc $(ECO_DESIGN_JSON))" SYNTH_SDC=$(FLOW_SDC) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_SYNTH_DIR) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	    $(SYNTHESIS_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; false; }

eco_synth: $(ECO_NETLIST)
