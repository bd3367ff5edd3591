FLOW_BUILD ?= build
export FLOW_BUILD
SCAN_BUILD := $(FLOW_BUILD)/scansim
PLACED_NETLIST := $(SCAN_BUILD)/weaverbird.v
SCAN_MODELS := $(SCAN_BUILD)/cells.v
SCAN_LOG := $(FLOW_BUILD)/place/place.log
SCAN_RUN := python3 tests/scan_shift/scan_shift.py
STDCELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: netlist scan-shift scan-shift-fails four-state four-state-fails

netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(FLOW_BUILD)/spares/weaverbird.odb flow/netlist.tcl flow/settings.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(PNR) -exit flow/netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }

# cell models from the slow Liberty, which has no model of the clock gate
$(SCAN_MODELS): $(STDCELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# scan shift through every chain of the placed netlist with its spare cells
scan-shift: $(PLACED_NETLIST) $(SCAN_MODELS)
	$(SCAN_RUN) $(PLACED_NETLIST) $(SCAN_LOG) $(SCAN_MODELS) $(SCAN_BUILD)/chains

# it must fail on a copy with one flop left out of a chain, and on one with the
# ends of two chains swapped
scan-shift-fails: $(PLACED_NETLIST) $(SCAN_MODELS)
	python3 tests/scan_shift/break_chain.py $(PLACED_NETLIST) $(SCAN_BUILD)/dropped.v drop fmt_data_3
	! $(SCAN_RUN) $(SCAN_BUILD)/dropped.v $(SCAN_LOG) $(SCAN_MODELS) $(SCAN_BUILD)/dropped \
	    > $(SCAN_BUILD)/dropped.log 2>&1
	grep "^chain " $(SCAN_BUILD)/dropped.log
	grep "^FAIL: the simulation failed" $(SCAN_BUILD)/dropped.log
	python3 tests/scan_shift/break_chain.py $(PLACED_NETLIST) $(SCAN_BUILD)/swapped.v swap fmt_data_3 fmt_data_2
	! $(SCAN_RUN) $(SCAN_BUILD)/swapped.v $(SCAN_LOG) $(SCAN_MODELS) $(SCAN_BUILD)/swapped \
	    > $(SCAN_BUILD)/swapped.log 2>&1
	grep "^chain " $(SCAN_BUILD)/swapped.log
	grep "^FAIL: the simulation failed" $(SCAN_BUILD)/swapped.log

# no control output is X or Z after reset, on the RTL and on the placed netlist
# with its spare cells
four-state: $(PLACED_NETLIST)
	tools/four_state.sh $(SCAN_BUILD)/four-state-rtl rtl $(RTL)
	tools/four_state.sh $(SCAN_BUILD)/four-state-netlist netlist $(PLACED_NETLIST)

# it must fail on a copy of the self-test controller whose done flag has no
# reset, and on a copy of the netlist whose done flop has its reset tied off
FOUR_STATE_BAD := $(SCAN_BUILD)/four-state-unreset

four-state-fails: $(PLACED_NETLIST)
	mkdir -p $(FOUR_STATE_BAD)
	sed "0,/^ *done <= 1'b0;/{//d}" rtl/mbist_controller.sv > $(FOUR_STATE_BAD)/mbist_controller.sv
	! cmp -s rtl/mbist_controller.sv $(FOUR_STATE_BAD)/mbist_controller.sv
	! tools/four_state.sh $(FOUR_STATE_BAD)/rtl rtl \
	    $(patsubst rtl/mbist_controller.sv,$(FOUR_STATE_BAD)/mbist_controller.sv,$(RTL)) \
	    > $(FOUR_STATE_BAD)/rtl.log 2>&1
	grep "^four state: bist_done is x" $(FOUR_STATE_BAD)/rtl.log
	perl -0pe 's/(u_mbist\.done\$$\S*\s+\([^;]*?)\.RESET_B\([^()]*\)/$${1}.RESET_B(1\x27b1)/' \
	    $(PLACED_NETLIST) > $(FOUR_STATE_BAD)/weaverbird.v
	! cmp -s $(PLACED_NETLIST) $(FOUR_STATE_BAD)/weaverbird.v
	! tools/four_state.sh $(FOUR_STATE_BAD)/netlist netlist $(FOUR_STATE_BAD)/weaverbird.v \
	    > $(FOUR_STATE_BAD)/netlist.log 2>&1
	grep "^four state: bist_done is x" $(FOUR_STATE_BAD)/netlist.log

# proof of the shift mode false path from fmt_ready, on the routed layout; it
# must fail for a scan input, which also reaches a chain's first scan data pin
.PHONY: shift-exception shift-exception-fails
shift-exception: $(FLOW_BUILD)/capture_repair/weaverbird.odb
	FLOW_STAGE=capture_repair $(PNR) -exit flow/shift_exception.tcl > $(FLOW_BUILD)/capture_repair/shift_exception.log 2>&1 \
	    || { grep "^FAIL\|Error" $(FLOW_BUILD)/capture_repair/shift_exception.log; exit 1; }
	grep "^shift exception" $(FLOW_BUILD)/capture_repair/shift_exception.log

shift-exception-fails: $(FLOW_BUILD)/capture_repair/weaverbird.odb
	! FLOW_STAGE=capture_repair FLOW_PORT=afe_a_sample[1] $(PNR) -exit flow/shift_exception.tcl \
	    > $(FLOW_BUILD)/capture_repair/shift_exception_bad.log 2>&1
	grep "^FAIL: afe_a_sample\[1\] reaches .*/SCD, which is not the data pin of a scan flop" \
	    $(FLOW_BUILD)/capture_repair/shift_exception_bad.log
