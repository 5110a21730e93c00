# ============================================================================
# flow.mk  Synthesis, packing, place and route, bitstream
# ============================================================================

SEED      ?= 1
SEEDS     ?= 1 2 3 4
FLOW_DIR  := $(BUILD)/flow
RTL_LISTS := rtl/files.f rtl/top_files.f
RTL_FILES  = $(shell grep -hv '^\s*\(#\|$$\)' $(RTL_LISTS))
LPF       := constraints/psw.lpf
NEXTPNR   := nextpnr-ecp5 --85k --package CABGA381 --speed 8

SYNTH_INPUTS = $(RTL_LISTS) $(RTL_FILES) $(wildcard rtl/common/*.vh) flow/synth.tcl
PNR_INPUTS   = $(LPF) flow/clocks.py flow/floorplan.py flow/dump_placement.py flow/prior_placement.py
ROUTE_INPUTS = flow/route_clocks.py

.PHONY: synth tmr-check-test timing-check-test regions-check-test pack pnr pnr-free pnr-seeds paths bit

# ----------------------------------------------------------------------------
# Synthesis and netlist check
# ----------------------------------------------------------------------------

$(FLOW_DIR)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(FLOW_DIR)/synth_raw.json: $(FLOW_DIR)/synth.sha
	PSW_FILES="$(RTL_LISTS)" PSW_OUT=$@.tmp PSW_STAT=$(FLOW_DIR)/synth_stat.txt \
	    yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	mv $@.tmp $@

$(FLOW_DIR)/tmr.sha: FORCE
	@$(STAMP) $@ flow/direct_inputs.py flow/check_tmr.py

# copies 1 and 2 of shared registers onto the flops' direct input, then the
# netlist check
$(FLOW_DIR)/psw_top.json: $(FLOW_DIR)/synth_raw.json $(FLOW_DIR)/tmr.sha
	cp $< $@.tmp
	python3 flow/direct_inputs.py $@.tmp
	python3 flow/check_tmr.py $@.tmp $(FLOW_DIR)/tmr_report.txt
	mv $@.tmp $@

synth: $(FLOW_DIR)/psw_top.json

# the netlist check on a small good netlist and on broken copies of it
TMR_TEST := $(BUILD)/tmr_check

tmr-check-test:
	mkdir -p $(TMR_TEST)
	yosys -q -l $(TMR_TEST)/synth.log -p "read_verilog tests/cases/tmr_check/tmr_pair.v \
	    rtl/common/psw_tmr_reg.v rtl/common/psw_tmr_copy.v; \
	    synth_ecp5 -top tmr_pair -nowidelut -json $(TMR_TEST)/tmr_pair.json"
	python3 flow/test_check_tmr.py $(TMR_TEST)/tmr_pair.json $(TMR_TEST)

LINT_TARGETS += tmr-check-test

# the routed timing check on a small good report and on broken copies of it
timing-check-test:
	python3 flow/test_check_timing.py tests/cases/timing_check $(BUILD)/timing_check

LINT_TARGETS += timing-check-test

# the region check on a small good placement and on broken copies of it
regions-check-test:
	python3 flow/test_check_regions.py tests/cases/region_check $(BUILD)/regions_check

LINT_TARGETS += regions-check-test

# ----------------------------------------------------------------------------
# Packing (CI)
# ----------------------------------------------------------------------------

$(FLOW_DIR)/pack.sha: FORCE
	@$(STAMP) $@ $(PNR_INPUTS)

$(FLOW_DIR)/route.sha: FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(FLOW_DIR)/pack.done: $(FLOW_DIR)/psw_top.json $(FLOW_DIR)/pack.sha
	$(NEXTPNR) --json $< --lpf $(LPF) --pre-pack flow/clocks.py --pack-only \
	    --log $(FLOW_DIR)/pack.log > /dev/null
	grep -q "Program finished normally" $(FLOW_DIR)/pack.log
	python3 flow/check_capacity.py $(FLOW_DIR)/pack.log tests/cases/flow_known_misses.txt
	touch $@

pack: $(FLOW_DIR)/pack.done

# ----------------------------------------------------------------------------
# Place and route, one directory per seed
# ----------------------------------------------------------------------------

# A first placement without regions (but with the ring block RAMs in their
# sites) gives every copy cell the spot where its nets pull it, and the
# floorplan then places it at the nearest legal place in its region.
$(FLOW_DIR)/seed%/prior.csv: $(FLOW_DIR)/psw_top.json $(FLOW_DIR)/pack.sha
	mkdir -p $(@D)
	PSW_REGIONS=$(@D)/prior_regions.json PSW_REGIONS_ONLY=1 \
	    $(NEXTPNR) --json $< --lpf $(LPF) --seed $* --placer static --pre-pack flow/clocks.py \
	    --pre-place flow/floorplan.py --no-route --write $(@D)/prior.json --log $(@D)/prior.log > /dev/null
	python3 flow/prior_placement.py $(@D)/prior.json $@
	rm -f $(@D)/prior.json

.PRECIOUS: $(FLOW_DIR)/seed%/prior.csv

# Placement and routing run as two steps, so the same placement can be
# routed again.
$(FLOW_DIR)/seed%/placed.json: $(FLOW_DIR)/psw_top.json $(FLOW_DIR)/pack.sha $(FLOW_DIR)/seed%/prior.csv
	mkdir -p $(@D)
	PSW_REGIONS=$(@D)/regions.json PSW_PRIOR=$(@D)/prior.csv \
	    $(NEXTPNR) --json $< --lpf $(LPF) --seed $* --placer static \
	    --pre-pack flow/clocks.py --pre-place flow/floorplan.py \
	    --no-route --write $@.tmp --log $(@D)/place.log > /dev/null
	mv $@.tmp $@

.PRECIOUS: $(FLOW_DIR)/seed%/placed.json

# router1: router2 left a few thousand overused wires in every run and then
# diverged, where router1 finished the same placement (runs/pnr_full_3.md).
# A route past ROUTE_TIMEOUT seconds is stopped, and its timing check then
# fails for want of a final report.
ROUTE_TIMEOUT ?= 5400

$(FLOW_DIR)/seed%/routed.done: $(FLOW_DIR)/seed%/placed.json $(FLOW_DIR)/route.sha
	PSW_PLACEMENT=$(@D)/placement.csv timeout $(ROUTE_TIMEOUT) \
	    $(NEXTPNR) --json $< --lpf $(LPF) --seed $* --no-place --router router1 \
	    --pre-route flow/route_clocks.py --post-route flow/dump_placement.py \
	    --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json --textcfg $(@D)/psw.config \
	    --log $(@D)/pnr.log > /dev/null || true
	python3 flow/check_timing.py $(@D)/pnr.log $(@D)/report.json $(@D)/timing.md \
	    > $(@D)/timing_check.txt || true
	python3 flow/check_regions.py $(@D)/regions.json $(@D)/placement.csv \
	    $(@D)/placement.png > $(@D)/regions_check.txt || true
	touch $@

pnr: $(FLOW_DIR)/seed$(SEED)/routed.done
	cat $(FLOW_DIR)/seed$(SEED)/timing_check.txt $(FLOW_DIR)/seed$(SEED)/regions_check.txt
	grep -q PASS $(FLOW_DIR)/seed$(SEED)/timing_check.txt
	grep -q PASS $(FLOW_DIR)/seed$(SEED)/regions_check.txt

# The same place and route without the copies' placement regions, for
# comparison; its region check fails by design.
$(FLOW_DIR)/free%/placed.json: $(FLOW_DIR)/psw_top.json $(FLOW_DIR)/pack.sha
	mkdir -p $(@D)
	PSW_REGIONS=$(@D)/regions.json PSW_REGIONS_ONLY=1 \
	    $(NEXTPNR) --json $< --lpf $(LPF) --seed $* --placer static \
	    --pre-pack flow/clocks.py --pre-place flow/floorplan.py \
	    --no-route --write $@.tmp --log $(@D)/place.log > /dev/null
	mv $@.tmp $@

$(FLOW_DIR)/free%/routed.done: $(FLOW_DIR)/free%/placed.json $(FLOW_DIR)/route.sha
	PSW_PLACEMENT=$(@D)/placement.csv timeout $(ROUTE_TIMEOUT) \
	    $(NEXTPNR) --json $< --lpf $(LPF) --seed $* --no-place --router router1 \
	    --pre-route flow/route_clocks.py --post-route flow/dump_placement.py \
	    --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json --textcfg $(@D)/psw.config \
	    --log $(@D)/pnr.log > /dev/null || true
	python3 flow/check_timing.py $(@D)/pnr.log $(@D)/report.json $(@D)/timing.md \
	    > $(@D)/timing_check.txt || true
	python3 flow/check_regions.py $(@D)/regions.json $(@D)/placement.csv \
	    $(@D)/placement.png > $(@D)/regions_check.txt || true
	touch $@

pnr-free: $(FLOW_DIR)/free$(SEED)/routed.done
	cat $(FLOW_DIR)/free$(SEED)/timing_check.txt
	grep -q PASS $(FLOW_DIR)/free$(SEED)/timing_check.txt

# Every seed is reported. The target passes only when the committed seed and
# at least one other pass both the timing and the region check.
pnr-seeds: $(foreach s,$(SEEDS),$(FLOW_DIR)/seed$(s)/routed.done)
	@good=0; committed=0; for s in $(SEEDS); do \
	    echo "seed $$s:"; cat $(FLOW_DIR)/seed$$s/timing_check.txt $(FLOW_DIR)/seed$$s/regions_check.txt; \
	    if grep -q PASS $(FLOW_DIR)/seed$$s/timing_check.txt && grep -q PASS $(FLOW_DIR)/seed$$s/regions_check.txt; then \
	        good=$$((good + 1)); [ $$s = $(SEED) ] && committed=1; fi; \
	done; \
	echo "pnr-seeds: $$good of $(words $(SEEDS)) seeds pass, committed seed $(SEED) $$([ $$committed = 1 ] && echo passes || echo fails)"; \
	[ $$committed = 1 ] && [ $$good -ge 2 ]

# the 20 worst routed paths of every clock, with their copy columns:
# make paths RUN=seed1 (or free1)
RUN ?= seed$(SEED)

paths:
	PSW_PATHS=$(FLOW_DIR)/$(RUN)/paths.md \
	    $(NEXTPNR) --json $(FLOW_DIR)/$(RUN)/routed.json --lpf $(LPF) --no-place --no-route \
	    --run flow/worst_paths.py --log $(FLOW_DIR)/$(RUN)/paths.log > /dev/null
	head -n 40 $(FLOW_DIR)/$(RUN)/paths.md

bit: pnr
	ecppack --compress $(FLOW_DIR)/seed$(SEED)/psw.config $(FLOW_DIR)/psw_top.bit

FULL_TARGETS += pnr-seeds bit

# ----------------------------------------------------------------------------
# Area of one unit alone: make area UNIT=psw_egress
# ----------------------------------------------------------------------------

UNIT ?= psw_core

area:
	flow/area.sh $(UNIT) $(BUILD)/area/$(UNIT) $(RTL_FILES)
