include tools/tools.mk

# The layout is built and repaired at the 165 MHz grade. Each grade's core
# period is kept in its sign-off configuration, and the constraints read it
# from CORE_PERIOD.
grade_period = $(shell sed -n 's/^core_period = "\(.*\)"$$/\1/p' signoff/$(1).toml)
export CORE_PERIOD := $(call grade_period,weaverbird)
ifeq ($(CORE_PERIOD),)
$(error no core_period in signoff/weaverbird.toml)
endif
GRADES := weaverbird weaverbird-137

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
NETLIST := build/synth/weaverbird.v
CLEAN := build/glitch build/delayed build/scan-delay build/eco build/spare-reach-fails build/signoff build/signoff-137 build/signoff-ci-137 build/signoff-bench-137 build/design-grades build/design-grades-fails build/scansim build/equiv-placed build/signoff-ci build/signoff-early-placed build/synth build/equiv build/equiv-fails build/signoff-early build/early-fails build/signoff-size build/signoff-bench

.PHONY: synth equiv equiv-fails early early-fails size bench clean FORCE

synth: $(NETLIST)

equiv: build/equiv/passed

# A stamp holds the hash of a stage's inputs and command line. It is rewritten
# only when these change, so a stage reruns on new content and not on new dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) build/synth $(RTL)

build/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT),$(SYNTH_RUN))

$(NETLIST): build/synth/inputs.sha
	rm -rf build/synth/stages
	$(SYNTH_RUN) > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }

# equivalence of the netlist and the RTL
EQUIV_RUN = $(EQUIV_SCRIPT) build/equiv/run $(NETLIST) build/synth/stages $(RTL)

build/equiv/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(RTL) $(EQUIV_SCRIPT),$(EQUIV_RUN))

build/equiv/passed: build/equiv/inputs.sha
	rm -f $@
	$(EQUIV_RUN) > build/equiv/equiv.log 2>&1 || { tail -5 build/equiv/equiv.log; exit 1; }
	touch $@

# the proof must fail on a copy of the netlist with two output pads swapped
equiv-fails: $(NETLIST)
	mkdir -p build/equiv-fails
	sed -e 's/\.pad(bist_done)/.pad(swapped)/; s/\.pad(bist_fail)/.pad(bist_done)/; s/\.pad(swapped)/.pad(bist_fail)/' \
	    $(NETLIST) > build/equiv-fails/weaverbird.v
	! cmp -s $(NETLIST) build/equiv-fails/weaverbird.v
	$(EQUIV_SCRIPT) build/equiv-fails/run build/equiv-fails/weaverbird.v build/synth/stages $(RTL) \
	    > build/equiv-fails/equiv.log 2>&1; test $$? -eq 1
	grep "NOT-EQUIVALENT" build/equiv-fails/equiv.log

# sign-off checks that need no layout
early: $(NETLIST)
	signoff run signoff/weaverbird.toml --early $(NETLIST) --out build/signoff-early

# the constraint check must fail with a slower core clock
early-fails: $(NETLIST)
	mkdir -p build/early-fails
	! signoff run signoff/weaverbird.toml -D core_period=8.0 --early $(NETLIST) --out build/early-fails/out \
	    > build/early-fails/early.log 2>&1
	grep "fail period/func: core_clk: 8 ns" build/early-fails/early.log

size: $(NETLIST)
	signoff run signoff/weaverbird.toml --only size --out build/signoff-size -v

bench: design-grades
	signoff run signoff/weaverbird.toml --only lock,design,bench --out build/signoff-bench
	signoff run signoff/weaverbird-137.toml --only lock,design,bench --out build/signoff-bench-137

# the design file of the 137.5 MHz grade is generated from design.json; the
# committed copy must equal a fresh one
GRADE_DESIGN ?= design.json
GRADE_BUILD ?= build/design-grades

.PHONY: design-grades design-grades-fails
design-grades:
	mkdir -p $(GRADE_BUILD)
	python3 signoff/design_grade.py --design $(GRADE_DESIGN) --limits signoff/weaverbird-137.limits.toml \
	    --out $(GRADE_BUILD)/design-137.json
	cmp -s $(GRADE_BUILD)/design-137.json design-137.json \
	    || { echo "FAIL: design-137.json differs from what signoff/design_grade.py gives"; exit 1; }

# it must fail where design.json has changed and the grade's file has not
design-grades-fails:
	mkdir -p build/design-grades-fails
	sed 's/"seconds": 40/"seconds": 39/' design.json > build/design-grades-fails/design.json
	! cmp -s design.json build/design-grades-fails/design.json
	! $(MAKE) --no-print-directory design-grades GRADE_DESIGN=build/design-grades-fails/design.json \
	    GRADE_BUILD=build/design-grades-fails > build/design-grades-fails/run.log 2>&1
	grep "^FAIL: design-137.json differs" build/design-grades-fails/run.log

-include flow/flow.mk
-include flow/test.mk
include flow/glitch.mk
include flow/delayed.mk
include flow/scan_delay.mk

# unit benches and the reference model
UNIT_BENCHES := $(basename $(wildcard tests/units/*_tb.f)) tests/mbist_fault/mbist_fault_tb

.PHONY: units reference
units:
	$(BENCH_RUNNER) both $(UNIT_BENCHES)

reference:
	python3 model/check.py

# each unit bench with a patch in tests/units/faults must fail on a copy of the
# RTL with that patch applied
UNIT_FAULTS := $(wildcard tests/units/faults/*.patch)

.PHONY: units-fails
units-fails:
	@for fault in $(UNIT_FAULTS); do \
	    name=$$(basename $$fault .patch); bench=$${name%%.*}; copy=build/unit-faults/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl tests tools $$copy/ \
	        && patch -p1 --batch -d $$copy -i $$PWD/$$fault > $$copy.log || exit 1; \
	    if (cd $$copy && BUILD_DIR=$$PWD/build/units tools/run_bench.sh verilator tests/units/$$bench) \
	        >> $$copy.log 2>&1; then echo "$$bench passed on $$fault"; exit 1; fi; \
	    echo "$$bench fails on $$fault: $$(grep -c "^FAIL at" $$copy.log) failed checks shown"; \
	done

# the macros' fault model against the kit's functional model, on every run of the chip bench
.PHONY: bench-models
bench-models:
	$(MODEL_COMPARE) both build/bench-models

# equivalence of the placed netlist, with scan held off, and the RTL
EQUIV_PLACED_RUN = $(EQUIV_SCRIPT) build/equiv-placed/run build/place/weaverbird.v build/synth/stages $(RTL)

build/equiv-placed/inputs.sha: build/place/weaverbird.odb FORCE
	$(call stamp,build/place/weaverbird.v $(RTL) $(EQUIV_SCRIPT),$(EQUIV_PLACED_RUN))

build/equiv-placed/passed: build/equiv-placed/inputs.sha
	rm -f $@
	$(EQUIV_PLACED_RUN) > build/equiv-placed/equiv.log 2>&1 || { tail -5 build/equiv-placed/equiv.log; exit 1; }
	touch $@

.PHONY: equiv-placed
equiv-placed: build/equiv-placed/passed

# views of the chip for chip integration: GDS, LEF, netlist, SDC, one SPEF, and
# Liberty at each corner, each corner's timing view in a run of its own, and
# the constraints of each grade
.PHONY: handoff
handoff: final
	rm -rf build/handoff
	mkdir -p build/handoff
	for corner in slow fast; do \
	    FLOW_BUILD=build HANDOFF_CORNER=$$corner $(PNR) -exit flow/handoff.tcl > build/handoff/$$corner.log 2>&1 \
	        || { tail -20 build/handoff/$$corner.log; exit 1; }; \
	done
	for grade in $(GRADES); do \
	    CORE_PERIOD=$$(sed -n 's/^core_period = "\(.*\)"$$/\1/p' signoff/$$grade.toml) HANDOFF_CORNER=constraints \
	    HANDOFF_SDC=$$grade.sdc FLOW_BUILD=build $(PNR) -exit flow/handoff.tcl > build/handoff/$$grade.log 2>&1 \
	        || { tail -20 build/handoff/$$grade.log; exit 1; }; \
	done
	cp build/final/weaverbird.gds build/handoff/weaverbird.gds

# pad list of the final layout, compared with the interface chapter's ports
PAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PAD_LIST := python3 flow/pad_list.py --lef $(PAD_LEF)/sg13g2_io.lef --lef $(PAD_LEF)/bondpad_70x70.lef
PAD_LIST_BUILD ?= build/pad-list-fails

.PHONY: pad-list pad-list-fails
pad-list: build/final/weaverbird.def
	$(PAD_LIST) --def $< --interface doc/interface.rst --out doc/pad_list.rst

# the comparison must fail on a copy of the interface chapter with one port
# renamed, and on one with the direction of one port flipped
pad-list-fails: build/final/weaverbird.def
	mkdir -p $(PAD_LIST_BUILD)
	sed 's/``irq``/``interrupt``/' doc/interface.rst > $(PAD_LIST_BUILD)/renamed.rst
	! cmp -s doc/interface.rst $(PAD_LIST_BUILD)/renamed.rst
	$(PAD_LIST) --def $< --interface $(PAD_LIST_BUILD)/renamed.rst --out $(PAD_LIST_BUILD)/renamed_pads.rst \
	    > $(PAD_LIST_BUILD)/renamed.log 2>&1; test $$? -eq 1
	grep "^FAIL: port irq is in the layout but not in the interface chapter" $(PAD_LIST_BUILD)/renamed.log
	grep "^FAIL: port interrupt is in the interface chapter but not in the layout" $(PAD_LIST_BUILD)/renamed.log
	sed '/^   \* - ``fmt_ready``/,/^   \* - /s/^     - in$$/     - out/' doc/interface.rst > $(PAD_LIST_BUILD)/flipped.rst
	! cmp -s doc/interface.rst $(PAD_LIST_BUILD)/flipped.rst
	$(PAD_LIST) --def $< --interface $(PAD_LIST_BUILD)/flipped.rst --out $(PAD_LIST_BUILD)/flipped_pads.rst \
	    > $(PAD_LIST_BUILD)/flipped.log 2>&1; test $$? -eq 1
	grep "^FAIL: port fmt_ready is an input in the layout and an output in the interface chapter" $(PAD_LIST_BUILD)/flipped.log

# every check of the chip at both grades, from the RTL to the sealed GDS, on
# the one layout; SIGNOFF_FLAGS=--record renews runs/signoff.csv, and the two
# runs then go one after the other, since each rewrites that file
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_SIDE_BY_SIDE := $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,2)

.PHONY: signoff signoff-inputs $(addprefix signoff-,$(GRADES)) slack-table power-groups
# The delayed simulations read sign-off's extracted wiring, so they follow
# the two runs, beside the estimates. They all go in one make, since two
# makes side by side race on the flow's stamps.
.PHONY: signoff-after
signoff: signoff-inputs
	$(MAKE) --no-print-directory -j$(SIGNOFF_SIDE_BY_SIDE) $(addprefix signoff-,$(GRADES))
	$(MAKE) --no-print-directory signoff-after

signoff-after:
	$(MAKE) --no-print-directory --output-sync=target -j$(DELAYED_JOBS) slack-table fill-timing fill-timing-fails \
	    glitch-power glitch-power-fails delayed-sim delayed-sim-fails scan-delay scan-delay-fails

signoff-inputs: final design-grades top-layer top-layer-fails clock-offset scan-shift four-state pad-list \
    pad-list-fails spare-reach spare-reach-fails shift-exception shift-exception-fails

signoff-weaverbird:
	signoff run signoff/weaverbird.toml -j $(SIGNOFF_JOBS) --out build/signoff $(SIGNOFF_FLAGS) \
	    > build/signoff.log 2>&1; status=$$?; tail -n 40 build/signoff.log; exit $$status

signoff-weaverbird-137:
	signoff run signoff/weaverbird-137.toml -j $(SIGNOFF_JOBS) --out build/signoff-137 $(SIGNOFF_FLAGS) \
	    > build/signoff-137.log 2>&1; status=$$?; tail -n 40 build/signoff-137.log; exit $$status

slack-table:
	python3 flow/slack_table.py build/signoff/report.json build/signoff-137/report.json --labels "165 MHz" "137.5 MHz"

# the power check's instances grouped by unit and by cell class
POWER_INSTANCES ?= build/signoff/power/instances.tsv

power-groups:
	python3 flow/power_groups.py $(POWER_INSTANCES)

# the checks of every landing
.PHONY: ci bench-ci early-placed
bench-ci: design-grades
	signoff run signoff/weaverbird.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	signoff run signoff/weaverbird-137.toml --only lock,design --out build/signoff-ci-137

early-placed: build/place/weaverbird.def
	signoff run signoff/weaverbird.toml --early build/place/weaverbird.def --out build/signoff-early-placed

ci: bench-ci design-grades-fails place equiv-placed early-placed check-floorplan

clean:
	rm -rf $(CLEAN)

FORCE:

include eco/eco.mk
