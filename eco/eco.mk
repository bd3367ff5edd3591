# A metal-only ECO: a patch of the sources, applied to a copy, and its logic
# mapped onto the spare cells of the routed base by wiring alone. The patched
# sources and every ECO result live under build/eco, and the base's results
# stay where they are. The configuration holds the ECO's frozen table and its
# targets as goals.
# No change is pending: ECO_PATCH and ECO_CONFIG name the next one's patch and
# configuration, as release 2.1 did with its interrupt polarity patch.
ECO_PATCH ?=
ECO_CONFIG ?=
ECO_BASE ?= build/final/weaverbird.odb
ECO_BASE_DEF ?= build/final/weaverbird.def
ECO_BASE_GDS ?= build/final/weaverbird.gds
ECO_BASE_NETLIST ?= build/synth/weaverbird.v
ECO_BASE_STITCH ?= build/place/place.log
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/weaverbird.v
ECO_BASE_FILES := $(sort $(shell find rtl tb tests doc -type f)) design.json
ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-sources eco-synth eco-equiv eco eco-final eco-bench eco-clock-offset eco-scan-shift \
    eco-four-state eco-pad-list eco-top-layer signoff-eco eco-plan eco-wire-check-fails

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

# the patch's logic mapped onto spare cells: the base's netlist, the state of
# each spare input on its tie net, then the list of wiring edits
ECO_PLAN := $(ECO_BUILD)/plan
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(SPARE_LEF)
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
ECO_PLAN_INPUTS := $(ECO_BASE) $(ECO_BASE_DEF) $(ECO_BASE_NETLIST) $(ECO_BASE_STITCH) $(ECO_NETLIST) \
    flow/eco_plan.tcl flow/eco_spares.py flow/eco_logic.py flow/eco_wire.py $(flow_common)

$(ECO_PLAN)/inputs.sha256: $(ECO_PLAN_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PLAN)/edits.txt: $(ECO_PLAN)/inputs.sha256
	@echo "flow: eco plan"
	ECO_START=$(ECO_BASE) FLOW_BUILD=$(ECO_BUILD) $(PNR) -exit flow/eco_plan.tcl > $(ECO_PLAN)/start.log 2>&1 \
	    || { tail -20 $(ECO_PLAN)/start.log; exit 1; }
	python3 flow/eco_wire.py pins --base $(ECO_BASE_DEF) --prefix spare_ --also SCD \
	    --lef $(ECO_LEF) --out $(ECO_PLAN)/pins.txt
	python3 flow/eco_spares.py --old $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) --start $(ECO_PLAN)/start.v \
	    --def $(ECO_BASE_DEF) $(addprefix --lef ,$(ECO_LEF)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --stitch-log $(ECO_BASE_STITCH) --pins $(ECO_PLAN)/pins.txt --out $@ > $(ECO_PLAN)/plan.log \
	    || { cat $(ECO_PLAN)/plan.log; exit 1; }
	@grep -v "^stitch" $(ECO_PLAN)/plan.log

eco-plan: $(ECO_PLAN)/edits.txt

# the wiring edits on the routed base, then its seal ring, and fill again on
# the layers that changed
ECO_WIRE_INPUTS := $(ECO_PLAN)/edits.txt $(ECO_BASE_DEF) flow/eco_wire.tcl flow/eco_wire.py flow/eco_wire_check.py $(flow_common)
ECO_WIRE_ENV = FLOW_BUILD=$(ECO_BUILD) ECO_WIRE_BASE=$(ECO_BASE_DEF) ECO_WIRE_EDITS=$(ECO_PLAN)/edits.txt

$(ECO_BUILD)/route/inputs.sha256: $(ECO_WIRE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_WIRE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/route/weaverbird.odb: $(ECO_BUILD)/route/inputs.sha256
	@echo "flow: eco wire"
	@mkdir -p $(ECO_BUILD)/wire
	@rm -f $(ECO_BUILD)/wire/avoid.txt
	@start=$$(date +%s); \
	for round in 1 2 3; do \
	    $(ECO_WIRE_ENV) ECO_WIRE_STEP=route $(PNR) -exit flow/eco_wire.tcl > $(ECO_BUILD)/wire/route.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/wire/route.log; exit 1; }; \
	    $(ECO_WIRE_ENV) ECO_WIRE_STEP=check $(PNR) -exit flow/eco_wire.tcl > $(ECO_BUILD)/wire/check.log 2>&1 && break; \
	    echo "flow: eco wire round $$round: $$(grep "^eco_wire: .* router violations" $(ECO_BUILD)/wire/check.log)"; \
	    if [ $$round -eq 3 ] || [ ! -s $(ECO_BUILD)/wire/avoid.txt ]; then tail -20 $(ECO_BUILD)/wire/check.log; exit 1; fi; \
	done; \
	echo "flow: eco wire took $$(( $$(date +%s) - start )) s"
	@grep -h "^cut:\|^splice:\|^eco_wire" $(ECO_BUILD)/wire/route.log $(ECO_BUILD)/wire/check.log

$(ECO_BUILD)/route/weaverbird.def $(ECO_BUILD)/route/weaverbird.v: $(ECO_BUILD)/route/weaverbird.odb

ECO_FINAL_INPUTS := $(ECO_BUILD)/route/weaverbird.odb $(ECO_BASE_GDS) flow/final.tcl flow/gds.py $(flow_common)

$(ECO_BUILD)/final/inputs.sha256: $(ECO_FINAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_FINAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Metal1 to Metal3 are GDS layers 8, 10 and 30
$(ECO_BUILD)/final/weaverbird.odb: $(ECO_BUILD)/final/inputs.sha256
	@echo "flow: eco final"
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_BUILD) FLOW_FINAL_FROM=route FLOW_FILL_FROM=$(ECO_BASE_GDS) FLOW_FILL_LAYERS=8,10,30 \
	$(PNR) -exit flow/final.tcl > $(ECO_BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/final/final.log; exit 1; }; \
	echo "flow: eco final took $$(( $$(date +%s) - start )) s"

$(ECO_BUILD)/final/weaverbird.def $(ECO_BUILD)/final/weaverbird.gds: $(ECO_BUILD)/final/weaverbird.odb

eco: $(ECO_BUILD)/route/weaverbird.odb
eco-final: $(ECO_BUILD)/final/weaverbird.odb

# the check of the edit rules must fail on a copy of the result with one
# Metal4 segment of an untouched net moved by a track, and on one with a
# piece of a new net's wiring taken out
eco-wire-check-fails: $(ECO_BUILD)/route/weaverbird.def
	awk 'NR == FNR { touched[$$1] = 1; next } /^    - / { net = $$2 } \
	    !done && !touched[net] && /^      NEW Metal4 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { $$4 += 480; done = 1; \
	    $$0 = "      " $$0 } { print }' $(ECO_BUILD)/wire/nets.txt $< > $(ECO_BUILD)/wire/moved.def
	! cmp -s $< $(ECO_BUILD)/wire/moved.def
	! $(ECO_WIRE_ENV) ECO_WIRE_STEP=compare ECO_WIRE_RESULT=$(ECO_BUILD)/wire/moved.def $(PNR) -exit flow/eco_wire.tcl \
	    > $(ECO_BUILD)/wire/moved.log 2>&1
	grep "^FAIL: untouched net .* changed its wiring" $(ECO_BUILD)/wire/moved.log
	name=$$(awk '$$1 == "net" { print $$2; exit }' $(ECO_PLAN)/edits.txt); \
	awk -v net="$$name" '/^    - / { inside = ($$2 == net) } \
	    inside && !done && /^      NEW Metal[23] \( [0-9]+ [0-9]+ \) \(/ { done = 1; next } { print }' \
	    $< > $(ECO_BUILD)/wire/opened.def
	! cmp -s $< $(ECO_BUILD)/wire/opened.def
	! $(ECO_WIRE_ENV) ECO_WIRE_STEP=compare ECO_WIRE_RESULT=$(ECO_BUILD)/wire/opened.def $(PNR) -exit flow/eco_wire.tcl \
	    > $(ECO_BUILD)/wire/opened.log 2>&1
	grep "^FAIL: net .* leaves .* open" $(ECO_BUILD)/wire/opened.log

# the routed ECO netlist, proved equal to the patched RTL
ECO_EQUIV_RUN = $(EQUIV_SCRIPT) $(ECO_BUILD)/equiv/run $(ECO_BUILD)/route/weaverbird.v $(ECO_BUILD)/synth/stages $(ECO_RTL)

eco-equiv: $(ECO_BUILD)/route/weaverbird.odb
	@mkdir -p $(ECO_BUILD)/equiv
	$(ECO_EQUIV_RUN) > $(ECO_BUILD)/equiv/equiv.log 2>&1 || { tail -5 $(ECO_BUILD)/equiv/equiv.log; exit 1; }
	@tail -1 $(ECO_BUILD)/equiv/equiv.log

# the patched testbench on the patched RTL
eco-bench: $(ECO_DESIGN)
	$(if $(ECO_CONFIG),,$(error set ECO_CONFIG to the configuration of the change))
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff-bench

# the checks of the layout that sign-off does not make, on the ECO chip
eco-clock-offset: $(ECO_BUILD)/final/weaverbird.def
	$(MAKE) --no-print-directory clock-offset FLOW_OFFSET_DEF=$<

ECO_SCAN := $(ECO_BUILD)/scansim

eco-scan-shift: $(ECO_BUILD)/route/weaverbird.odb $(SCAN_MODELS)
	$(SCAN_RUN) $(ECO_BUILD)/route/weaverbird.v $(ECO_PLAN)/plan.log $(SCAN_MODELS) $(ECO_SCAN)/chains

eco-four-state: $(ECO_BUILD)/route/weaverbird.odb
	tools/four_state.sh $(ECO_SCAN)/four-state-rtl rtl $(ECO_RTL)
	tools/four_state.sh $(ECO_SCAN)/four-state-netlist netlist $(ECO_BUILD)/route/weaverbird.v

# slack of the pins that the ECO connects anew, with the flow's own timer and
# extraction, in the functional and the shift mode
.PHONY: eco-paths
eco-paths: $(ECO_BUILD)/final/weaverbird.odb
	@for mode in func shift; do \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=constraints/$$mode.sdc ECO_EDITS=$(ECO_PLAN)/edits.txt \
	    $(PNR) -exit flow/eco_paths.tcl > $(ECO_BUILD)/final/paths_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/final/paths_$$mode.log; exit 1; }; \
	    grep -A60 "^eco paths" $(ECO_BUILD)/final/paths_$$mode.log | grep "^eco paths\|group\|(MET)\|(VIOLATED)"; \
	done

# no signal wire above the top routing layer on the ECO's final layout
eco-top-layer: $(ECO_BUILD)/final/weaverbird.def
	$(MAKE) --no-print-directory top-layer TOP_LAYER_DEF=$<

# the pins of the ECO chip are those of the base
eco-pad-list: $(ECO_BUILD)/final/weaverbird.def pad-list
	$(PAD_LIST) --def $< --interface doc/interface.rst --out $(ECO_BUILD)/pad_list.rst
	tail -n +2 doc/pad_list.rst > $(ECO_BUILD)/pad_list_base.txt
	tail -n +2 $(ECO_BUILD)/pad_list.rst > $(ECO_BUILD)/pad_list_eco.txt
	cmp $(ECO_BUILD)/pad_list_base.txt $(ECO_BUILD)/pad_list_eco.txt
	@echo "pad list: the pads of the ECO chip are those of the base"

signoff-eco: eco-final eco-top-layer eco-equiv eco-clock-offset eco-scan-shift eco-four-state eco-pad-list eco-wire-check-fails
	$(if $(ECO_CONFIG),,$(error set ECO_CONFIG to the configuration of the change))
	signoff run $(ECO_CONFIG) --out $(ECO_BUILD)/signoff $(SIGNOFF_FLAGS)
