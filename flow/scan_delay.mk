# scan shift and capture of the routed netlist with the slow and fast corners'
# cell and wire delays, each against the same stimulus without delays
FLOW_BUILD ?= build
SCAN_DELAY_BUILD ?= $(FLOW_BUILD)/scan-delay
SCAN_DELAY_SDF ?= $(FLOW_BUILD)/delayed/sdf
SCAN_DELAY_MODELS ?= $(FLOW_BUILD)/delayed/cells.v
SCAN_DELAY_STITCH_LOG ?= $(FLOW_BUILD)/place/place.log
SCAN_DELAY_SIM ?= tools/scan_delay_sim.sh
SCAN_DELAY_COMPARE := python3 tests/scan_delay/compare.py
SCAN_DELAY_BENCH := tests/scan_delay/scan_delay_tb.sv

# run: corner, core period in ns, bench plusargs
# The tester lowers scan_en in a shift cycle of its own, and the capture
# pulse is half the grade's core period wide. Capture one core period after
# the last shift edge, with scan_en falling 1.5 ns after that edge, fails at
# the slow corner: the scan_en tree takes up to 6.2 ns there, so some flops
# see it fall before their launch edge. Those runs are kept apart.
SCAN_DELAY_RUN_slow-165 := slow 6.0605 +early_scan_enable
SCAN_DELAY_RUN_slow-137 := slow 7.2725 +early_scan_enable
SCAN_DELAY_RUN_fast-165 := fast 6.0605 +early_scan_enable
SCAN_DELAY_RUN_slow-165-launch := slow 6.0605
SCAN_DELAY_RUN_slow-137-launch := slow 7.2725
SCAN_DELAY_RUN_fast-165-launch := fast 6.0605
SCAN_DELAY_RUNS := slow-165 slow-137 fast-165
SCAN_DELAY_LAUNCH_RUNS := slow-165-launch slow-137-launch fast-165-launch

scan_delay_corner = $(word 1,$(SCAN_DELAY_RUN_$(1)))
scan_delay_period = $(word 2,$(SCAN_DELAY_RUN_$(1)))
scan_delay_plusargs = $(wordlist 3,9,$(SCAN_DELAY_RUN_$(1)))
scan_delay_netlist = $(SCAN_DELAY_SDF)/$(call scan_delay_corner,$(1))/weaverbird.v
scan_delay_sdf = $(SCAN_DELAY_SDF)/$(call scan_delay_corner,$(1))/weaverbird.sdf
scan_delay_env = SCAN_DELAY_MODELS=$(SCAN_DELAY_MODELS) SCAN_DELAY_STITCH_LOG=$(SCAN_DELAY_STITCH_LOG) \
    SCAN_DELAY_PLUSARGS="$(call scan_delay_plusargs,$(1))"
SCAN_DELAY_INPUTS := $(SCAN_DELAY_MODELS) $(SCAN_DELAY_STITCH_LOG) $(SCAN_DELAY_SIM) $(SCAN_DELAY_BENCH)

.PHONY: scan-delay scan-delay-fails scan-delay-insertion scan-delay-launch $(addprefix scan-delay-,$(SCAN_DELAY_RUNS) $(SCAN_DELAY_LAUNCH_RUNS))

define scan_delay_run
$(SCAN_DELAY_BUILD)/$(1)/delayed/summary.txt: $(call scan_delay_netlist,$(1)) $(call scan_delay_sdf,$(1)) $(SCAN_DELAY_INPUTS)
	$(call scan_delay_env,$(1)) $(SCAN_DELAY_SIM) $$(@D) delayed $(call scan_delay_corner,$(1)) $(call scan_delay_period,$(1)) \
	    $(call scan_delay_netlist,$(1)) $(call scan_delay_sdf,$(1))

$(SCAN_DELAY_BUILD)/$(1)/zero/summary.txt: $(call scan_delay_netlist,$(1)) $(SCAN_DELAY_INPUTS)
	$(call scan_delay_env,$(1)) $(SCAN_DELAY_SIM) $$(@D) zero $(call scan_delay_corner,$(1)) $(call scan_delay_period,$(1)) \
	    $(call scan_delay_netlist,$(1))

# the stamp is written only when the bits agree, so a failed comparison is made again
$(SCAN_DELAY_BUILD)/$(1)/compare.txt: $(SCAN_DELAY_BUILD)/$(1)/delayed/summary.txt $(SCAN_DELAY_BUILD)/$(1)/zero/summary.txt tests/scan_delay/compare.py
	$(SCAN_DELAY_COMPARE) $$(@D)/delayed/bits.txt $$(@D)/zero/bits.txt > $$(@D)/compare.log 2>&1; \
	    status=$$$$?; cat $$(@D)/compare.log; [ $$$$status -eq 0 ] && cp $$(@D)/compare.log $$@

scan-delay-$(1): $(SCAN_DELAY_BUILD)/$(1)/compare.txt
endef
$(foreach run,$(SCAN_DELAY_RUNS) $(SCAN_DELAY_LAUNCH_RUNS),$(eval $(call scan_delay_run,$(run))))

# scan_en and core_clk from their pads to every SCE and CLK pin, from each
# corner's SDF
$(SCAN_DELAY_BUILD)/insertion-%.txt: $(SCAN_DELAY_SDF)/%/weaverbird.v $(SCAN_DELAY_SDF)/%/weaverbird.sdf tests/scan_delay/insertion.py
	@mkdir -p $(@D)
	python3 tests/scan_delay/insertion.py $(SCAN_DELAY_SDF)/$*/weaverbird.v $(SCAN_DELAY_SDF)/$*/weaverbird.sdf --table $(SCAN_DELAY_BUILD)/arrivals-$*.tsv > $@.new
	mv $@.new $@
	cat $@

scan-delay-insertion: $(SCAN_DELAY_BUILD)/insertion-slow.txt $(SCAN_DELAY_BUILD)/insertion-fast.txt

scan-delay: scan-delay-insertion $(addprefix scan-delay-,$(SCAN_DELAY_RUNS))

# capture one core period after the last shift edge: fails at the slow corner
scan-delay-launch: $(addprefix scan-delay-,$(SCAN_DELAY_LAUNCH_RUNS))

# The comparison must fail on a copy of a bit file with one response bit
# flipped, on one that lacks its last strobe, and on a pair whose response is
# unknown throughout.
SCAN_DELAY_BAD := $(SCAN_DELAY_BUILD)/bad

scan-delay-fails: $(SCAN_DELAY_BUILD)/fast-165/zero/summary.txt tests/scan_delay/compare.py
	@mkdir -p $(SCAN_DELAY_BAD)
	awk '!done && $$1 == 2 && $$2 >= 100 && $$3 ~ /^[01]$$/ { $$3 = 1 - $$3; done = 1 } { print }' \
	    $(SCAN_DELAY_BUILD)/fast-165/zero/bits.txt > $(SCAN_DELAY_BAD)/flipped.txt
	test "$$(cmp -l $(SCAN_DELAY_BUILD)/fast-165/zero/bits.txt $(SCAN_DELAY_BAD)/flipped.txt | wc -l)" -eq 1
	! $(SCAN_DELAY_COMPARE) $(SCAN_DELAY_BAD)/flipped.txt $(SCAN_DELAY_BUILD)/fast-165/zero/bits.txt > $(SCAN_DELAY_BAD)/flipped.log 2>&1
	cat $(SCAN_DELAY_BAD)/flipped.log
	grep "^chain 2: 1 bits differ (cycle 1[0-9][0-9] [01] for [01])" $(SCAN_DELAY_BAD)/flipped.log
	grep "^scan delay compare: FAIL, 1 of 4 chains" $(SCAN_DELAY_BAD)/flipped.log
	sed '$$d' $(SCAN_DELAY_BUILD)/fast-165/zero/bits.txt > $(SCAN_DELAY_BAD)/short.txt
	! $(SCAN_DELAY_COMPARE) $(SCAN_DELAY_BAD)/short.txt $(SCAN_DELAY_BUILD)/fast-165/zero/bits.txt > $(SCAN_DELAY_BAD)/short.log 2>&1
	cat $(SCAN_DELAY_BAD)/short.log
	awk '/^chain 3: [0-9]+ bits delayed against [0-9]+ without delays/ { found = $$3 + 1 == $$7 } END { exit !found }' \
	    $(SCAN_DELAY_BAD)/short.log
	awk '$$2 >= 0 { $$3 = "x" } { print }' $(SCAN_DELAY_BUILD)/fast-165/zero/bits.txt > $(SCAN_DELAY_BAD)/unknown.txt
	! $(SCAN_DELAY_COMPARE) $(SCAN_DELAY_BAD)/unknown.txt $(SCAN_DELAY_BAD)/unknown.txt > $(SCAN_DELAY_BAD)/unknown.log 2>&1
	cat $(SCAN_DELAY_BAD)/unknown.log
	grep -E "^chain 0: the response of the run delayed is constant or unknown: \{'x': [0-9]+\}" $(SCAN_DELAY_BAD)/unknown.log
	grep "^scan delay compare: FAIL, 4 of 4 chains" $(SCAN_DELAY_BAD)/unknown.log

# a delayed run must fail on an SDF that names a cell the netlist lacks
scan-delay-fails: $(SCAN_DELAY_BAD)/unannotated.log

$(SCAN_DELAY_BAD)/unannotated.log: $(call scan_delay_netlist,slow-165) $(call scan_delay_sdf,slow-165) $(SCAN_DELAY_INPUTS)
	@mkdir -p $(@D)
	sed '0,/(INSTANCE u_pad_scan_en)/s//(INSTANCE u_pad_scan_en_gone)/' $(call scan_delay_sdf,slow-165) > $(SCAN_DELAY_BAD)/unannotated.sdf
	! cmp -s $(call scan_delay_sdf,slow-165) $(SCAN_DELAY_BAD)/unannotated.sdf
	! $(call scan_delay_env,slow-165) $(SCAN_DELAY_SIM) $(SCAN_DELAY_BAD)/unannotated delayed slow 6.0605 \
	    $(call scan_delay_netlist,slow-165) $(SCAN_DELAY_BAD)/unannotated.sdf > $@.new 2>&1
	cat $@.new
	grep "^FAIL: scan delay simulation (delayed, .*): the SDF was not fully annotated: .*cells [0-9]*/[0-9]* matched (1 not found" $@.new
	rm $(SCAN_DELAY_BAD)/unannotated.sdf
	mv $@.new $@
