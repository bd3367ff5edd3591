FLOW_NETLIST ?= build/synth/weaverbird.v
FLOW_SDC ?= constraints/func.sdc
FLOW_BUILD ?= build
OPENROAD ?= openroad
export FLOW_NETLIST FLOW_SDC FLOW_BUILD

flow_common := flow/settings.tcl flow/setup.tcl

# a stage reruns when the content of its inputs changes, not their dates
define flow_inputs
$(FLOW_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define flow_stage
$(eval $(call flow_inputs,$(1),$(2)))
$(FLOW_BUILD)/$(1)/weaverbird.odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	$(PNR) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST) flow/floorplan.tcl flow/pads.tcl $(flow_common)))
$(eval $(call flow_stage,macros,$(FLOW_BUILD)/floorplan/weaverbird.odb flow/macros.tcl $(flow_common)))
$(eval $(call flow_stage,scan,$(FLOW_BUILD)/macros/weaverbird.odb flow/scan.tcl $(flow_common)))
$(eval $(call flow_stage,pdn,$(FLOW_BUILD)/scan/weaverbird.odb flow/pdn.tcl flow/supply_straps.tcl $(flow_common)))
$(eval $(call flow_stage,place,$(FLOW_BUILD)/pdn/weaverbird.odb $(FLOW_SDC) flow/place.tcl flow/stitch.tcl $(flow_common)))

$(FLOW_BUILD)/place/weaverbird.def $(FLOW_BUILD)/place/place.log: $(FLOW_BUILD)/place/weaverbird.odb

.PHONY: floorplan macros scan pdn place congestion ir picture check-floorplan check-floorplan-fails FORCE
floorplan: $(FLOW_BUILD)/floorplan/weaverbird.odb
macros: $(FLOW_BUILD)/macros/weaverbird.odb
scan: $(FLOW_BUILD)/scan/weaverbird.odb
pdn: $(FLOW_BUILD)/pdn/weaverbird.odb
place: $(FLOW_BUILD)/place/weaverbird.odb

# estimates on the placed design
congestion: $(FLOW_BUILD)/place/weaverbird.odb
	@mkdir -p $(FLOW_BUILD)/congestion
	$(PNR) -exit flow/congestion.tcl > $(FLOW_BUILD)/congestion/congestion.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/congestion/congestion.log; exit 1; }
	@grep -A9 "Final congestion report" $(FLOW_BUILD)/congestion/congestion.log

ir: $(FLOW_BUILD)/place/weaverbird.odb
	@mkdir -p $(FLOW_BUILD)/ir
	$(PNR) -exit flow/ir.tcl > $(FLOW_BUILD)/ir/ir.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/ir/ir.log; exit 1; }
	@grep "^ir:" $(FLOW_BUILD)/ir/ir.log

FLOW_PICTURE ?= runs/placement.png

picture: $(FLOW_PICTURE)

$(FLOW_PICTURE): $(FLOW_BUILD)/place/weaverbird.def flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/place/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/place/picture.log; exit 1; }

# the check passes on the placed design and must fail on a copy with one macro
# turned over
check-floorplan: $(FLOW_BUILD)/place/weaverbird.def
	$(OPENROAD) -exit flow/check_floorplan.tcl > $(FLOW_BUILD)/place/check.log 2>&1 \
	    || { grep -E "^FAIL|floorplan check" $(FLOW_BUILD)/place/check.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/place/check.log

check-floorplan-fails: $(FLOW_BUILD)/place/weaverbird.def
	sed -E 's/^( *- u_core\.u_buffer_a\.u_track_0\.u_macro .*\)) FS ;/\1 N ;/' $< > $(FLOW_BUILD)/place/turned.def
	! cmp -s $< $(FLOW_BUILD)/place/turned.def
	! FLOW_DEF=$(FLOW_BUILD)/place/turned.def $(OPENROAD) -exit flow/check_floorplan.tcl \
	    > $(FLOW_BUILD)/place/turned.log 2>&1
	grep "^FAIL: u_core.u_buffer_a.u_track_0.u_macro (R0) has its pins" $(FLOW_BUILD)/place/turned.log

# spare cells, clock trees, routing, and the sealed and filled layout
$(eval $(call flow_stage,spares,$(FLOW_BUILD)/place/weaverbird.odb $(FLOW_SDC) flow/spares.tcl flow/spare_settings.tcl flow/stitch.tcl $(flow_common)))
$(eval $(call flow_stage,cts,$(FLOW_BUILD)/spares/weaverbird.odb $(FLOW_SDC) flow/cts.tcl $(flow_common)))
$(eval $(call flow_stage,test_hold,$(FLOW_BUILD)/cts/weaverbird.odb $(wildcard constraints/*.sdc) flow/test_hold.tcl $(flow_common)))
$(eval $(call flow_stage,route,$(FLOW_BUILD)/test_hold/weaverbird.odb flow/route.tcl $(flow_common)))
$(eval $(call flow_stage,repair,$(FLOW_BUILD)/route/weaverbird.odb $(FLOW_SDC) flow/repair.tcl $(flow_common)))
$(eval $(call flow_stage,test_repair,$(FLOW_BUILD)/repair/weaverbird.odb $(wildcard constraints/*.sdc) flow/test_repair.tcl flow/repair.tcl $(flow_common)))
$(eval $(call flow_stage,capture_repair,$(FLOW_BUILD)/test_repair/weaverbird.odb $(wildcard constraints/*.sdc) flow/capture_repair.tcl flow/repair.tcl $(flow_common)))
$(eval $(call flow_stage,final,$(FLOW_BUILD)/capture_repair/weaverbird.odb flow/final.tcl flow/gds.py $(flow_common)))

$(FLOW_BUILD)/spares/weaverbird.def: $(FLOW_BUILD)/spares/weaverbird.odb
$(FLOW_BUILD)/cts/weaverbird.def: $(FLOW_BUILD)/cts/weaverbird.odb
$(FLOW_BUILD)/final/weaverbird.def $(FLOW_BUILD)/final/weaverbird.gds: $(FLOW_BUILD)/final/weaverbird.odb

.PHONY: spares cts test_hold route repair test_repair capture_repair final clock-offset clock-offset-fails picture-routed
spares: $(FLOW_BUILD)/spares/weaverbird.odb
cts: $(FLOW_BUILD)/cts/weaverbird.odb
test_hold: $(FLOW_BUILD)/test_hold/weaverbird.odb
route: $(FLOW_BUILD)/route/weaverbird.odb
repair: $(FLOW_BUILD)/repair/weaverbird.odb
test_repair: $(FLOW_BUILD)/test_repair/weaverbird.odb
capture_repair: $(FLOW_BUILD)/capture_repair/weaverbird.odb
final: $(FLOW_BUILD)/final/weaverbird.odb

# macro clock lead over the wrapper registers, at both corners
FLOW_OFFSET_DEF ?= $(FLOW_BUILD)/final/weaverbird.def

clock-offset: $(FLOW_OFFSET_DEF)
	@for corner in slow fast; do \
	    log=$(dir $<)offset_$$corner.log; \
	    FLOW_DEF=$< FLOW_CORNER=$$corner $(OPENROAD) -exit flow/clock_offset.tcl > $$log 2>&1 \
	        || { grep "^FAIL" $$log; tail -1 $$log; exit 1; }; \
	    tail -1 $$log; \
	done

# the check must fail on a copy of the clock tree with one macro clock pin moved
# onto the leaf net of its own wrapper registers
clock-offset-fails: $(FLOW_BUILD)/cts/weaverbird.def
	sed -e 's/ ( u_core\.u_buffer_a\.u_track_0\.u_macro A_CLK )//' \
	    -e 's/( u_core\.u_buffer_a\.u_track_0\.write_q\$$_DFF_PP0_ CLK )/& ( u_core.u_buffer_a.u_track_0.u_macro A_CLK )/' \
	    $< > $(FLOW_BUILD)/cts/late.def
	test $$(grep -c "u_core.u_buffer_a.u_track_0.u_macro A_CLK" $(FLOW_BUILD)/cts/late.def) -eq 1
	! cmp -s $< $(FLOW_BUILD)/cts/late.def
	! FLOW_DEF=$(FLOW_BUILD)/cts/late.def FLOW_CORNER=slow $(OPENROAD) -exit flow/clock_offset.tcl \
	    > $(FLOW_BUILD)/cts/late.log 2>&1
	grep "^FAIL: u_core.u_buffer_a.u_track_0.u_macro A_CLK ahead by" $(FLOW_BUILD)/cts/late.log

# signal wires above the routing top layer on the final layout, which must
# fail on a copy with one Metal5 segment raised to TopMetal1
TOP_LAYER_DEF ?= $(FLOW_BUILD)/final/weaverbird.def

.PHONY: top-layer top-layer-fails
top-layer: $(TOP_LAYER_DEF)
	FLOW_DEF=$< $(OPENROAD) -exit flow/top_layer.tcl > $(dir $<)top_layer.log 2>&1 \
	    || { grep "^FAIL" $(dir $<)top_layer.log | head -20; tail -1 $(dir $<)top_layer.log; exit 1; }
	@grep "^top layer" $(dir $<)top_layer.log

top-layer-fails: $(TOP_LAYER_DEF)
	awk '/^NETS / { nets = 1 } nets && !raised && / NEW Metal5 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ \
	    { sub(/NEW Metal5/, "NEW TopMetal1"); raised = 1 } { print }' $< > $(dir $<)raised.def
	! cmp -s $< $(dir $<)raised.def
	! FLOW_DEF=$(dir $<)raised.def $(OPENROAD) -exit flow/top_layer.tcl > $(dir $<)raised.log 2>&1
	grep "^FAIL: [1-9][0-9]* wire points or vias above Metal5" $(dir $<)raised.log

# each mode's worst setup path of sign-off at the slow corner, at each grade,
# again with the GDS's metal fill as grounded neighbours in the flow's own
# extraction and timer: an estimate that sign-off does not make
FILL_RUNS ?= weaverbird=build/signoff weaverbird-137=build/signoff-137
FILL_MODES := func bist capture shift
FILL_LOGS := $(addprefix $$out/,$(addsuffix .log,$(FILL_MODES)))

.PHONY: fill-timing fill-timing-fails
fill-timing: $(FLOW_BUILD)/final/weaverbird.gds flow/fill_timing.tcl flow/fill_boxes.py flow/fill_table.py
	mkdir -p $(FLOW_BUILD)/fill
	$(PYTHON_EXE) flow/fill_boxes.py $< $(FLOW_BUILD)/fill/boxes.txt
	for run in $(FILL_RUNS); do \
	    grade=$${run%%=*}; out=$(FLOW_BUILD)/fill/$$grade; mkdir -p $$out; \
	    period=$$(sed -n 's/^core_period = "\(.*\)"$$/\1/p' signoff/$$grade.toml); \
	    test -n "$$period" || { echo "FAIL: no core_period in signoff/$$grade.toml"; exit 1; }; \
	    python3 flow/fill_table.py ends $${run#*=}/report.json > $$out/ends.txt || exit 1; \
	    while read mode endpoint slack; do \
	        CORE_PERIOD=$$period FLOW_SDC=constraints/$$mode.sdc FLOW_FILL=$(FLOW_BUILD)/fill/boxes.txt \
	        FLOW_FILL_ENDPOINT="$$endpoint" $(PNR) -exit flow/fill_timing.tcl > $$out/$$mode.log 2>&1 \
	            || { tail -20 $$out/$$mode.log; exit 1; }; \
	    done < $$out/ends.txt; \
	    echo "$$grade, core period $$period ns"; \
	    python3 flow/fill_table.py table $$out/ends.txt $(FILL_LOGS) || exit 1; \
	done

# the table must fail where sign-off's slack of one mode is below the loss
fill-timing-fails: out = $(FLOW_BUILD)/fill/weaverbird
fill-timing-fails: fill-timing
	awk '$$1 == "func" { $$3 = "0.001" } { print }' $(out)/ends.txt > $(out)/ends_low.txt
	! cmp -s $(out)/ends.txt $(out)/ends_low.txt
	! python3 flow/fill_table.py table $(out)/ends_low.txt $(subst $$out,$(out),$(FILL_LOGS)) > $(out)/low.log 2>&1
	grep "^FAIL: mode func keeps" $(out)/low.log

picture-routed: runs/routed.png

runs/routed.png: $(FLOW_BUILD)/final/weaverbird.def flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/final/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/final/picture.log; exit 1; }

# every logic cell within reach of a spare group, measured around the strips
SPARE_DEF ?= $(FLOW_BUILD)/spares/weaverbird.def
SPARE_REACH ?= 150
SPARE_LEF := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef)
SPARE_RUN := python3 flow/spare_reach.py $(addprefix --lef ,$(SPARE_LEF)) --reach $(SPARE_REACH)

.PHONY: spare-reach spare-reach-fails picture-spares
spare-reach: $(SPARE_DEF)
	$(SPARE_RUN) $<

picture-spares: runs/spares.png

runs/spares.png: $(SPARE_DEF) flow/spare_reach.py
	$(SPARE_RUN) $< --picture $@

# it must fail on a copy without the middle group of the north wrapper channel,
# and on one where a tie net reaches a second input
spare-reach-fails: $(SPARE_DEF)
	mkdir -p $(FLOW_BUILD)/spare-reach-fails
	sed '/^ *- spare_2_/d' $< > $(FLOW_BUILD)/spare-reach-fails/weaverbird.def
	! cmp -s $< $(FLOW_BUILD)/spare-reach-fails/weaverbird.def
	! $(SPARE_RUN) $(FLOW_BUILD)/spare-reach-fails/weaverbird.def > $(FLOW_BUILD)/spare-reach-fails/reach.log 2>&1
	grep "^FAIL: .* logic cells lie farther than $(SPARE_REACH) um from a group" $(FLOW_BUILD)/spare-reach-fails/reach.log
	sed 's/^\(    - spare_0_tielo_0_net ( spare_0_tielo_0 L_LO )\)/\1 ( spare_0_flop_0 SCD )/' $< \
	    > $(FLOW_BUILD)/spare-reach-fails/shared.def
	! cmp -s $< $(FLOW_BUILD)/spare-reach-fails/shared.def
	! $(SPARE_RUN) $(FLOW_BUILD)/spare-reach-fails/shared.def > $(FLOW_BUILD)/spare-reach-fails/shared.log 2>&1
	grep "^FAIL: tie net spare_0_tielo_0_net has 2 inputs, not one" $(FLOW_BUILD)/spare-reach-fails/shared.log
