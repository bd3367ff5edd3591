# A functional ECO: a patch of the sources, applied to a copy, and its logic
# put into a routed database of the main flow. The patched sources and every
# ECO result live under build/eco, and the main results stay where they are.
# make signoff-eco ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/NAME.toml [ECO_BASE=...]
# The configuration holds the ECO's frozen table and its targets as goals.
ECO_PATCH ?=
ECO_CONFIG ?=
ECO_BASE ?= build/final/weaverbird.odb
ECO_BASE_NETLIST ?= build/synth/weaverbird.v
ECO_PREFIX ?= eco
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/weaverbird.v
ECO_BASE_FILES := $(sort $(shell find rtl tb tests -type f)) design.json
ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-sources eco-synth eco-equiv eco eco-final eco-bench eco-clock-offset eco-scan-shift \
    eco-four-state eco-pad-list eco-picture signoff-eco

# the main sources with the patch applied
$(ECO_BUILD)/sources.sha: FORCE
	$(if $(ECO_PATCH),,$(error set ECO_PATCH to the patch of the change))
	$(call stamp,$(ECO_PATCH) eco/sources.py $(ECO_BASE_FILES),sources)

$(ECO_DESIGN): $(ECO_BUILD)/sources.sha
	python3 eco/sources.py $(ECO_PATCH) $(ECO_SRC) > $(ECO_BUILD)/sources.log

eco-sources: $(ECO_DESIGN)

# the patched RTL, synthesized as the main RTL is
$(ECO_BUILD)/synth/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_DESIGN) $(SDC) $(SYNTH_SCRIPT) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'),eco synthesis)

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sha
	rm -rf $(ECO_BUILD)/synth/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# the patch on the routed base database, then its seal ring, fill and GDS
ECO_INPUTS := $(ECO_BASE) $(ECO_BASE_NETLIST) $(ECO_NETLIST) flow/eco.tcl \
    flow/eco_patch.py flow/eco_settings.tcl flow/stitch.tcl $(flow_common)

$(ECO_BUILD)/route/inputs.sha256: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/route/weaverbird.odb: $(ECO_BUILD)/route/inputs.sha256
	@echo "flow: eco"
	@mkdir -p $(ECO_BUILD)/place
	@start=$$(date +%s); \
	ECO_START=$(ECO_BASE) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_PREFIX=$(ECO_PREFIX) ECO_PATCH=$(ECO_BUILD)/patch.txt ECO_NETLIST=$(ECO_NETLIST) \
	FLOW_BUILD=$(ECO_BUILD) $(PNR) -exit flow/eco.tcl > $(ECO_BUILD)/place/eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/place/eco.log; exit 1; }; \
	echo "flow: eco took $$(( $$(date +%s) - start )) s"

$(ECO_BUILD)/final/inputs.sha256: $(ECO_BUILD)/route/weaverbird.odb flow/final.tcl flow/gds.py $(flow_common) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BUILD)/route/weaverbird.odb flow/final.tcl flow/gds.py $(flow_common) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final/weaverbird.odb: $(ECO_BUILD)/final/inputs.sha256
	@echo "flow: eco final"
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_BUILD) $(PNR) -exit flow/final.tcl > $(ECO_BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/final/final.log; exit 1; }; \
	echo "flow: eco final took $$(( $$(date +%s) - start )) s"

$(ECO_BUILD)/final/weaverbird.def $(ECO_BUILD)/final/weaverbird.gds: $(ECO_BUILD)/final/weaverbird.odb

eco: $(ECO_BUILD)/route/weaverbird.odb
eco-final: $(ECO_BUILD)/final/weaverbird.odb

# the routed ECO netlist, proved equal to the patched RTL
ECO_EQUIV_RUN = $(EQUIV_SCRIPT) $(ECO_BUILD)/equiv/run $(ECO_BUILD)/route/weaverbird.v $(ECO_BUILD)/synth/stages $(ECO_RTL)

eco-equiv: $(ECO_BUILD)/route/weaverbird.odb
	@mkdir -p $(ECO_BUILD)/equiv
	$(ECO_EQUIV_RUN) > $(ECO_BUILD)/equiv/equiv.log 2>&1 || { tail -5 $(ECO_BUILD)/equiv/equiv.log; exit 1; }
	@tail -1 $(ECO_BUILD)/equiv/equiv.log

# the patched testbench on the patched RTL
eco-bench: $(ECO_DESIGN)
	$(if $(ECO_CONFIG),,$(error set ECO_CONFIG to the ECO's sign-off configuration))
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff-bench

# the checks of the layout that sign-off does not make, on the ECO chip
eco-clock-offset: $(ECO_BUILD)/final/weaverbird.def
	$(MAKE) --no-print-directory clock-offset FLOW_OFFSET_DEF=$<

ECO_SCAN := $(ECO_BUILD)/scansim

eco-scan-shift: $(ECO_BUILD)/route/weaverbird.odb $(SCAN_MODELS)
	$(SCAN_RUN) $(ECO_BUILD)/route/weaverbird.v $(ECO_BUILD)/place/eco.log $(SCAN_MODELS) $(ECO_SCAN)/chains

eco-four-state: $(ECO_BUILD)/route/weaverbird.odb
	tools/four_state.sh $(ECO_SCAN)/four-state-rtl rtl $(ECO_RTL)
	tools/four_state.sh $(ECO_SCAN)/four-state-netlist netlist $(ECO_BUILD)/route/weaverbird.v

# the pins of the ECO chip are those of the base
eco-pad-list: $(ECO_BUILD)/final/weaverbird.def pad-list
	$(PAD_LIST) --def $< --interface doc/interface.rst --out $(ECO_BUILD)/pad_list.rst
	tail -n +2 doc/pad_list.rst > $(ECO_BUILD)/pad_list_base.txt
	tail -n +2 $(ECO_BUILD)/pad_list.rst > $(ECO_BUILD)/pad_list_eco.txt
	cmp $(ECO_BUILD)/pad_list_base.txt $(ECO_BUILD)/pad_list_eco.txt
	@echo "pad list: the pads of the ECO chip are those of the base"

# the register file's area before and after the change
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

eco-picture: $(ECO_BUILD)/final/weaverbird.def build/final/weaverbird.def flow/eco_picture.py
	python3 flow/eco_picture.py --before build/final/weaverbird.def --after $(ECO_BUILD)/final/weaverbird.def \
	    --lef $(ECO_LEF) --out-before runs/eco_before.png --out-after runs/eco_after.png

signoff-eco: eco-final eco-equiv eco-clock-offset eco-scan-shift eco-four-state eco-pad-list
	$(if $(ECO_CONFIG),,$(error set ECO_CONFIG to the ECO's sign-off configuration))
	signoff run $(ECO_CONFIG) --out $(ECO_BUILD)/signoff $(SIGNOFF_FLAGS)
