# glitch power: the workload over one pilot window of the routed layout,
# simulated with the typical cell and wire delays and without them
FLOW_BUILD ?= build
GLITCH_BUILD ?= build/glitch
GLITCH_REPORT ?= $(FLOW_BUILD)/signoff/report.json
GLITCH_SPEF ?= $(FLOW_BUILD)/signoff/parasitics/typ_1p20V_25C.spef
GLITCH_DEF ?= $(FLOW_BUILD)/final/weaverbird.def
OPENROAD ?= openroad
GLITCH_CORE_PERIOD ?= 6.0605
GLITCH_PLUSARGS ?= +test=workload +seed=1 +period_ns=6.061
GLITCH_GOAL_MW ?= 36.0
GLITCH_SIM ?= tools/glitch_sim.sh

# Start and length in ns. The full window is the pilot window that the second
# head switch opens, while both heads read and the streamer drains the first
# track. The short one holds half a pilot window.
GLITCH_WINDOW_full ?= 349250 51200
GLITCH_WINDOW_short ?= 110400 25600

GLITCH_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GLITCH_MACRO_LIBS := RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
GLITCH_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
GLITCH_LIBERTY := $(GLITCH_CELL_LIBERTY) $(addprefix $(GLITCH_SRAM_LIB)/,$(GLITCH_MACRO_LIBS))
GLITCH_POWER_LIBERTY := $(GLITCH_CELL_LIBERTY) $(addprefix $(GLITCH_BUILD)/liberty/,$(GLITCH_MACRO_LIBS))
GLITCH_NETLIST := $(GLITCH_BUILD)/weaverbird.v
GLITCH_SDF := $(GLITCH_BUILD)/weaverbird.sdf
GLITCH_ENV = FLOW_BUILD=$(FLOW_BUILD) GLITCH_BUILD=$(GLITCH_BUILD) GLITCH_SPEF=$(GLITCH_SPEF) GLITCH_DEF=$(GLITCH_DEF) \
    GLITCH_LIBERTY="$(GLITCH_LIBERTY)" CORE_PERIOD=$(GLITCH_CORE_PERIOD)
GLITCH_TABLE = python3 flow/glitch_table.py $(GLITCH_REPORT) $(GLITCH_NETLIST) --goal $(GLITCH_GOAL_MW)

glitch_in = $(foreach window,full short,$(GLITCH_BUILD)/$(window)/$(1))
glitch_runs = $(addprefix $(GLITCH_BUILD)/$(1)/,delayed/power.json zero/power.json rtl/summary.txt)
glitch_folders = --delayed $(GLITCH_BUILD)/$(1)/delayed --zero $(GLITCH_BUILD)/$(1)/zero --rtl $(GLITCH_BUILD)/$(1)/rtl

.PHONY: glitch-power glitch-power-fails FORCE

# The layout is read from a build folder of its own, so its content is
# stamped here rather than the flow's stages being made prerequisites.
define glitch_stamp
$(GLITCH_BUILD)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call glitch_stamp,layout.sha256,$(FLOW_BUILD)/final/weaverbird.odb $(GLITCH_SPEF) $(GLITCH_LIBERTY)))
$(eval $(call glitch_stamp,def.sha256,$(GLITCH_DEF) $(GLITCH_SPEF) $(GLITCH_CELL_LIBERTY)))

# OpenROAD takes no set activity on a net that a macro drives through a
# rising_edge arc, so the power step reads copies of the macros' Liberty
# whose read data arc is combinational, as sign-off's power check does.
$(GLITCH_BUILD)/liberty/%.lib: $(GLITCH_SRAM_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/^bus(A_DOUT)/,/timing_type/ s/timing_type *: *rising_edge/timing_type : combinational/' $< > $@
	! cmp -s $< $@

$(call glitch_in,window.txt): $(GLITCH_BUILD)/%/window.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(GLITCH_WINDOW_$*) $(GLITCH_PLUSARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GLITCH_NETLIST) $(GLITCH_SDF) &: $(GLITCH_BUILD)/layout.sha256 flow/glitch_sdf.tcl flow/setup.tcl flow/settings.tcl constraints/common.sdc
	$(GLITCH_ENV) $(PNR) -exit flow/glitch_sdf.tcl > $(GLITCH_BUILD)/sdf.log 2>&1 \
	    || { tail -20 $(GLITCH_BUILD)/sdf.log; exit 1; }
	@grep "^glitch sdf:" $(GLITCH_BUILD)/sdf.log

# simulations
$(call glitch_in,delayed/summary.txt): $(GLITCH_BUILD)/%/delayed/summary.txt: $(GLITCH_BUILD)/%/window.txt \
        $(GLITCH_NETLIST) $(GLITCH_SDF) $(GLITCH_SIM) tb/glitch_window.sv
	GLITCH_PLUSARGS="$(GLITCH_PLUSARGS)" $(GLITCH_SIM) $(@D) delayed $(GLITCH_WINDOW_$*) $(GLITCH_NETLIST) $(GLITCH_SDF)

$(call glitch_in,zero/summary.txt): $(GLITCH_BUILD)/%/zero/summary.txt: $(GLITCH_BUILD)/%/window.txt \
        $(GLITCH_NETLIST) $(GLITCH_SIM) tb/glitch_window.sv
	GLITCH_PLUSARGS="$(GLITCH_PLUSARGS)" $(GLITCH_SIM) $(@D) zero $(GLITCH_WINDOW_$*) $(GLITCH_NETLIST)

$(call glitch_in,rtl/summary.txt): $(GLITCH_BUILD)/%/rtl/summary.txt: $(GLITCH_BUILD)/%/window.txt \
        $(GLITCH_SIM) tb/glitch_window.sv design.json
	GLITCH_PLUSARGS="$(GLITCH_PLUSARGS)" $(GLITCH_SIM) $(@D) rtl $(GLITCH_WINDOW_$*)

# power of each activity at the typical corner, on the layout's DEF
$(call glitch_in,delayed/power.json) $(call glitch_in,zero/power.json): $(GLITCH_BUILD)/%/power.json: \
        $(GLITCH_BUILD)/%/summary.txt $(GLITCH_BUILD)/def.sha256 $(GLITCH_POWER_LIBERTY) flow/glitch_power.tcl constraints/common.sdc
	$(GLITCH_ENV) GLITCH_LIBERTY="$(GLITCH_POWER_LIBERTY)" GLITCH_SAIF=$(@D)/activity.saif GLITCH_SCOPE=weaverbird_tb/dut GLITCH_POWER_TABLE=$@ \
	    $(OPENROAD) -exit flow/glitch_power.tcl > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; exit 1; }
	@grep "^glitch power:" $(@D)/power.log

glitch-power: $(call glitch_runs,full)
	$(GLITCH_TABLE) $(call glitch_folders,full) > $(GLITCH_BUILD)/table.txt; \
	    status=$$?; cat $(GLITCH_BUILD)/table.txt; exit $$status

# The table must fail on run (b) given as run (a), and on a window of half a
# pilot window whose runs are otherwise sound.
glitch-power-fails: $(call glitch_runs,full) $(call glitch_runs,short)
	! $(GLITCH_TABLE) --delayed $(GLITCH_BUILD)/full/zero --zero $(GLITCH_BUILD)/full/zero \
	    --rtl $(GLITCH_BUILD)/full/rtl > $(GLITCH_BUILD)/undelayed.log 2>&1
	grep "^FAIL: run (a) was simulated without delays: the simulator reported no SDF annotation" $(GLITCH_BUILD)/undelayed.log
	grep "^FAIL: run (a) has [0-9]* transitions, no more than the [0-9]* of run (b)" $(GLITCH_BUILD)/undelayed.log
	! $(GLITCH_TABLE) $(call glitch_folders,short) > $(GLITCH_BUILD)/short.log 2>&1
	grep "^FAIL: run (a): the window holds 2048 samples a head, fewer than 4096" $(GLITCH_BUILD)/short.log
