# delayed simulations: the locked bench on the routed netlist with the cell
# and wire delays of the slow and fast corners, each run compared with the
# same run without delays
FLOW_BUILD ?= build
DELAYED_BUILD ?= $(FLOW_BUILD)/delayed
DELAYED_PARASITICS ?= $(FLOW_BUILD)/signoff/parasitics
DELAYED_SIM ?= tools/delayed_sim.sh
DELAYED_JOBS ?= 11
OPENROAD ?= openroad

# Every output is at its reset value this long after rst_n falls: the timer's
# 12.82 ns at the slow corner (fmt_valid into 10 pF, with sign-off's 5% late
# derate) and 25% on top. The interface chapter gives the same figure.
RESET_BOUND_NS ?= 16.0

DELAYED_TESTS := workload bist resets head_switch disable spi parity scramble equalizer test_mode bist_fault pilot_frame
# The bench's test_mode run strobes the servo link in test mode at the core
# period, where the output pads' delay into 10 pF at the slow corner (4.1 ns)
# exceeds the half period, and capture masks every output. It runs as the
# locked bench has it, and once more alone at the tester's 40 ns, which is the
# same stimulus at both grades.
DELAYED_TESTER_TESTS := test_mode-40
DELAYED_CONFIGS := slow-165 slow-137 fast-165
DELAYED_ZERO := zero-165 zero-137

delayed_corner = $(word 1,$(subst -, ,$(1)))
delayed_design = $(if $(filter %-137,$(1)),design-137.json,design.json)
delayed_zero = zero-$(word 2,$(subst -, ,$(1)))

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
corner_slow := slow_1p08V_125C
corner_fast := fast_1p32V_m40C
io_slow := slow_1p08V_3p0V_125C
io_fast := fast_1p32V_3p6V_m40C
# the kit's fast SRAM views are characterised at -55 C
sram_slow := slow_1p08V_125C
sram_fast := fast_1p32V_m55C
corner_liberty = $(CELL_LIB_DIR)/sg13g2_stdcell_$(corner_$(1)).lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(io_$(1)).lib \
    $(foreach size,256x32 256x16,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(sram_$(1)).lib)
corner_spef = $(DELAYED_PARASITICS)/$(corner_$(1)).spef

DELAYED_MODELS := $(DELAYED_BUILD)/cells.v
DELAYED_BENCH := tb/weaverbird_tb.sv $(wildcard tb/*.svh) $(wildcard tb/macros/*.sv) tb/delay_monitor.sv

.PHONY: delayed-sim delayed-sim-fails reset-bound

$(DELAYED_MODELS): $(KIT_MODELS) flow/scan_mux_checks.py
	@mkdir -p $(@D)
	python3 flow/scan_mux_checks.py $< $@

# the layout's content, stamped, since the flow's stages live in other rules
define delayed_stamp
$(DELAYED_BUILD)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# netlist and SDF of each corner, each in a session of its own
define delayed_corner_rules
$(eval $(call delayed_stamp,$(1)-layout,$(FLOW_BUILD)/final/weaverbird.odb $(FLOW_BUILD)/final/weaverbird.def $(call corner_spef,$(1)) $(call corner_liberty,$(1))))

$(DELAYED_BUILD)/sdf/$(1)/weaverbird.v $(DELAYED_BUILD)/sdf/$(1)/weaverbird.sdf &: $(DELAYED_BUILD)/$(1)-layout.sha256 \
        flow/delayed_sdf.tcl flow/setup.tcl flow/settings.tcl constraints/common.sdc
	@mkdir -p $(DELAYED_BUILD)/sdf/$(1)
	FLOW_BUILD=$(FLOW_BUILD) DELAYED_SDF_DIR=$(DELAYED_BUILD)/sdf/$(1) DELAYED_CORNER=$(corner_$(1)) \
	    DELAYED_SPEF=$(call corner_spef,$(1)) DELAYED_LIBERTY="$(call corner_liberty,$(1))" \
	    $(PNR) -exit flow/delayed_sdf.tcl > $(DELAYED_BUILD)/sdf/$(1)/sdf.log 2>&1 \
	    || { tail -20 $(DELAYED_BUILD)/sdf/$(1)/sdf.log; exit 1; }
	@grep "^delayed sdf:" $(DELAYED_BUILD)/sdf/$(1)/sdf.log

$(DELAYED_BUILD)/reset/$(1).tsv: $(DELAYED_BUILD)/$(1)-layout.sha256 flow/reset_bound.tcl flow/setup.tcl \
        flow/settings.tcl constraints/common.sdc
	@mkdir -p $$(@D)
	FLOW_BUILD=$(FLOW_BUILD) RESET_CORNER=$(corner_$(1)) RESET_SPEF=$(call corner_spef,$(1)) \
	    RESET_LIBERTY="$(call corner_liberty,$(1))" RESET_TABLE=$$@ \
	    $(OPENROAD) -exit flow/reset_bound.tcl > $(DELAYED_BUILD)/reset/$(1).log 2>&1 \
	    || { tail -20 $(DELAYED_BUILD)/reset/$(1).log; exit 1; }
	@grep "^reset bound:" $(DELAYED_BUILD)/reset/$(1).log
endef
$(foreach corner,slow fast,$(eval $(call delayed_corner_rules,$(corner))))

# one run of the bench: CONFIG, TEST
define delayed_run_rule
$(DELAYED_BUILD)/runs/$(1)/$(2)/summary.txt: $(if $(filter zero-%,$(1)),$(DELAYED_BUILD)/sdf/slow/weaverbird.v,\
        $(addprefix $(DELAYED_BUILD)/sdf/$(call delayed_corner,$(1))/weaverbird.,v sdf)) \
        $(DELAYED_MODELS) $(DELAYED_BENCH) $(DELAYED_SIM) $(call delayed_design,$(1)) flow/delayed_args.py
	@mkdir -p $$(@D)
	DELAYED_PLUSARGS="$$$$(python3 flow/delayed_args.py $(call delayed_design,$(1)) $(2))" DELAYED_MODELS=$(DELAYED_MODELS) \
	    RESET_BOUND_NS=$(RESET_BOUND_NS) $(DELAYED_SIM) $$(@D) \
	    $(if $(filter zero-%,$(1)),zero $(DELAYED_BUILD)/sdf/slow/weaverbird.v,\
	    delayed $(addprefix $(DELAYED_BUILD)/sdf/$(call delayed_corner,$(1))/weaverbird.,v sdf)) > $$(@D).log 2>&1 \
	    || { tail -5 $$(@D).log; exit 1; }
endef
$(foreach config,$(DELAYED_CONFIGS) $(DELAYED_ZERO),$(foreach test,$(DELAYED_TESTS),\
    $(eval $(call delayed_run_rule,$(config),$(test)))))
$(foreach config,slow-165 fast-165 zero-165,$(foreach test,$(DELAYED_TESTER_TESTS),\
    $(eval $(call delayed_run_rule,$(config),$(test)))))

delayed_summaries = $(foreach test,$(DELAYED_TESTS),$(DELAYED_BUILD)/runs/$(1)/$(test)/summary.txt)

reset-bound: $(DELAYED_BUILD)/reset/slow.tsv $(DELAYED_BUILD)/reset/fast.tsv

delayed_table = python3 flow/delayed_table.py $(1) $(DELAYED_BUILD)/sdf/slow/weaverbird.v \
    --reset-table $(DELAYED_BUILD)/reset/slow.tsv --bound $(RESET_BOUND_NS)
delayed_all = $(foreach config,$(DELAYED_CONFIGS) $(DELAYED_ZERO),$(call delayed_summaries,$(config))) \
    $(foreach config,slow-165 fast-165 zero-165,$(foreach test,$(DELAYED_TESTER_TESTS),$(DELAYED_BUILD)/runs/$(config)/$(test)/summary.txt))

delayed-sim: $(delayed_all) $(DELAYED_BUILD)/reset/slow.tsv $(DELAYED_BUILD)/reset/fast.tsv
	$(call delayed_table,$(DELAYED_BUILD)) --runs $(DELAYED_CONFIGS) --tests $(DELAYED_TESTS) --tester-runs slow-165 fast-165 \
	    --tester-tests $(DELAYED_TESTER_TESTS) --out $(DELAYED_BUILD)/table

# The table must fail on a run whose SDF has one leaf buffer of the core_clk
# tree 2.5 ns slower, and on a trace with one byte bus strobe changed. The
# leaf is one of this layout that clocks channel A's FIFO outputs, so that
# setup checks fire there; a leaf under registers that only see their own
# leaf's data makes bench errors and no violation.
DELAYED_PLANTED := $(DELAYED_BUILD)/planted
DELAYED_PLANT_BUFFER := clkbuf_leaf_93__00298_

$(DELAYED_PLANTED)/weaverbird.sdf: $(DELAYED_BUILD)/sdf/slow/weaverbird.sdf flow/plant_sdf.py
	@mkdir -p $(@D)
	python3 flow/plant_sdf.py $< $@ $(DELAYED_PLANT_BUFFER) 2.5

$(DELAYED_PLANTED)/runs/slow-165/bist_fault/summary.txt: $(DELAYED_PLANTED)/weaverbird.sdf $(DELAYED_MODELS) \
        $(DELAYED_BENCH) $(DELAYED_SIM) design.json flow/delayed_args.py
	@mkdir -p $(@D)
	DELAYED_PLUSARGS="$$(python3 flow/delayed_args.py design.json bist_fault)" DELAYED_MODELS=$(DELAYED_MODELS) \
	    RESET_BOUND_NS=$(RESET_BOUND_NS) $(DELAYED_SIM) $(@D) delayed $(DELAYED_BUILD)/sdf/slow/weaverbird.v $< \
	    > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

delayed-sim-fails: $(DELAYED_PLANTED)/runs/slow-165/bist_fault/summary.txt $(DELAYED_BUILD)/runs/zero-165/bist_fault/summary.txt \
        $(DELAYED_BUILD)/runs/slow-165/bist_fault/summary.txt $(DELAYED_BUILD)/reset/slow.tsv
	rm -rf $(DELAYED_PLANTED)/runs/zero-165 $(DELAYED_PLANTED)/runs/slow-165/strobe
	cp -r $(DELAYED_BUILD)/runs/zero-165 $(DELAYED_PLANTED)/runs/zero-165
	! $(call delayed_table,$(DELAYED_PLANTED)) --runs slow-165 --tests bist_fault \
	    --out $(DELAYED_PLANTED)/table > $(DELAYED_PLANTED)/table.log 2>&1
	grep "^FAIL: slow-165/bist_fault: [0-9]* violations outside the explained classes" $(DELAYED_PLANTED)/table.log
	grep -P "\tunexplained\t" $(DELAYED_PLANTED)/table/violations.tsv | head -3
	mkdir -p $(DELAYED_PLANTED)/runs/slow-165/strobe
	cp $(DELAYED_BUILD)/runs/slow-165/bist_fault/* $(DELAYED_PLANTED)/runs/slow-165/strobe/
	cp -r $(DELAYED_BUILD)/runs/zero-165/bist_fault $(DELAYED_PLANTED)/runs/zero-165/strobe
	awk '!done && /^fmt 1 /{$$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2); done = 1} 1' \
	    $(DELAYED_BUILD)/runs/slow-165/bist_fault/trace.txt \
	    > $(DELAYED_PLANTED)/runs/slow-165/strobe/trace.txt
	! cmp -s $(DELAYED_BUILD)/runs/slow-165/bist_fault/trace.txt $(DELAYED_PLANTED)/runs/slow-165/strobe/trace.txt
	! $(call delayed_table,$(DELAYED_PLANTED)) --runs slow-165 --tests strobe \
	    --out $(DELAYED_PLANTED)/strobe-table > $(DELAYED_PLANTED)/strobe.log 2>&1
	grep "^FAIL: slow-165/strobe: fmt epoch 1: first difference" $(DELAYED_PLANTED)/strobe.log

# The typical run of the glitch estimate once more, with the kit's cell models
# and with the scan multiplexer's checks, dumping one victim of each kind of
# its in-window violations beside the flop that drives it.
WAVES_BUILD := $(DELAYED_BUILD)/waves
WAVES_WINDOW := 349250:51200
WAVES_GROUPS := \
    'u_core.u_channel_b.u_fifo.write_gray[1]$$_DFF_PP0_,u_core.u_channel_b.u_fifo.write_pointer_sync[0].u_stage.stage[1]$$_DFF_PP0_' \
    'u_core.u_servo.frame_a_difference[15]$$_DFFE_PP0P_' \
    'u_core.u_channel_a.u_fifo.entries[2][0]$$_DFFE_PP0P_,u_core.u_channel_a.u_fifo.write_pointer_sync[1].u_stage.stage[1]$$_DFF_PP0_' \
    'u_core.u_channel_a.u_fifo.read_binary[3]$$_DFFE_PP0P_,u_core.u_channel_a.u_fifo.entries[2][1]$$_DFFE_PP0P_' \
    'u_core.u_clocks.head_switch_last$$_DFF_PP0_,u_core.u_channel_b.u_pilot.product[9]$$_DFF_PP0_' \
    'u_core.u_channel_a.u_fifo.write_pointer_sync[0].u_stage.stage[0]$$_DFF_PP0_,u_core.u_channel_a.u_fifo.write_gray[0]$$_DFF_PP0_'

.PHONY: violation-waves

$(WAVES_BUILD)/violation_dump.sv: flow/violation_waves.txt flow/violation_waves.py
	@mkdir -p $(@D)
	python3 flow/violation_waves.py module $< $(firstword $(subst :, ,$(WAVES_WINDOW))) $@

$(WAVES_BUILD)/%/violations.tsv: $(WAVES_BUILD)/violation_dump.sv $(GLITCH_NETLIST) $(GLITCH_SDF) $(DELAYED_MODELS) \
        tools/violation_waves.sh tb/glitch_window.sv
	tools/violation_waves.sh $(@D) $(abspath $(if $(filter kit,$*),$(KIT_MODELS),$(DELAYED_MODELS))) \
	    $(abspath $(GLITCH_NETLIST)) $(abspath $(GLITCH_SDF)) $(abspath $<) $(WAVES_WINDOW)

violation-waves: $(WAVES_BUILD)/kit/violations.tsv $(WAVES_BUILD)/conditioned/violations.tsv
	python3 flow/violation_waves.py table $(WAVES_BUILD)/kit/violations.vcd $(WAVES_BUILD)/kit/violations.tsv \
	    $(WAVES_GROUPS) --from-ps $(firstword $(subst :, ,$(WAVES_WINDOW)))000 --before 7 --after 1 > $(WAVES_BUILD)/waves.txt
	python3 flow/violation_count.py $(WAVES_BUILD)/kit/violations.tsv $(WAVES_BUILD)/conditioned/violations.tsv \
	    --window $(WAVES_WINDOW) > $(WAVES_BUILD)/counts.txt
	cat $(WAVES_BUILD)/counts.txt $(WAVES_BUILD)/waves.txt
