# ============================================================================
# pinplan.mk  Pin and bank plan, generated from the device database
# ============================================================================

PINPLAN_OUT := $(BUILD)/pinplan
PINPLAN_LPF := constraints/psw.lpf
PINPLAN_RST := doc/pinout.rst

.PHONY: pinplan pinplan-check pinplan-bad

pinplan:
	python3 flow/pinplan.py $(PINPLAN_LPF) $(PINPLAN_RST)

# the committed files must equal a fresh generation
pinplan-check:
	python3 flow/pinplan.py $(PINPLAN_OUT)/psw.lpf $(PINPLAN_OUT)/pinout.rst
	diff -u $(PINPLAN_LPF) $(PINPLAN_OUT)/psw.lpf
	diff -u $(PINPLAN_RST) $(PINPLAN_OUT)/pinout.rst

# a receive clock moved to the wrong bank must stop the generator
pinplan-bad:
	mkdir -p $(PINPLAN_OUT)
	if python3 flow/pinplan.py --pin "rgmii_rxc[0]=J20" $(PINPLAN_OUT)/bad.lpf \
	    $(PINPLAN_OUT)/bad.rst > $(PINPLAN_OUT)/bad.log 2>&1; then \
	    echo "pinplan-bad: FAIL, a receive clock in bank 2 was accepted"; exit 1; fi
	grep -q "bank 2, the plan needs bank 7" $(PINPLAN_OUT)/bad.log
	@echo "pinplan-bad: PASS, wrong bank refused"

LINT_TARGETS += pinplan-check pinplan-bad

# ============================================================================
# I/O timing budgets
# ============================================================================

# psw_top with a stand-in core that keeps the real QSPI slave and MDIO
# master, placed and routed at the pins of the LPF
IO_DIR     := $(BUILD)/io_timing
IO_SEED    ?= 1
IO_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1
IO_SOURCES := rtl/top/psw_top.v rtl/top/psw_clkmux.v rtl/top/psw_por.v \
              tests/cases/io_timing/psw_core_io.v rtl/ctrl/psw_qspi.v rtl/ctrl/psw_mdio.v \
              rtl/ctrl/psw_rst_tmr.v rtl/ctrl/psw_rst_sync.v rtl/common/psw_sync.v \
              rtl/common/psw_vote3.v rtl/common/psw_tmr_reg.v rtl/common/psw_tmr_copy.v

.PHONY: io-timing io-timing-test

io-timing:
	rm -rf $(IO_DIR)/seed$(IO_SEED)
	mkdir -p $(IO_DIR)/seed$(IO_SEED)
	yosys -q -l $(IO_DIR)/seed$(IO_SEED)/synth.log -p "read_verilog -Irtl/common $(IO_SOURCES); \
	    synth_ecp5 -top psw_top -nowidelut -json $(IO_DIR)/seed$(IO_SEED)/io_top.json"
	$(IO_NEXTPNR) --json $(IO_DIR)/seed$(IO_SEED)/io_top.json --lpf $(PINPLAN_LPF) \
	    --seed $(IO_SEED) --placer static --pre-pack flow/clocks.py --no-route \
	    --write $(IO_DIR)/seed$(IO_SEED)/placed.json --log $(IO_DIR)/seed$(IO_SEED)/place.log --quiet
	PSW_IO_DELAYS=$(IO_DIR)/seed$(IO_SEED)/io_delays.json \
	    $(IO_NEXTPNR) --json $(IO_DIR)/seed$(IO_SEED)/placed.json --lpf $(PINPLAN_LPF) \
	    --seed $(IO_SEED) --no-place --router router1 --pre-route flow/route_clocks.py \
	    --post-route flow/io_delays.py --report $(IO_DIR)/seed$(IO_SEED)/report.json \
	    --detailed-timing-report --textcfg $(IO_DIR)/seed$(IO_SEED)/io_top.config \
	    --log $(IO_DIR)/seed$(IO_SEED)/route.log --quiet
	python3 flow/check_io.py --known-misses tests/cases/io_known_misses.txt \
	    $(IO_DIR)/seed$(IO_SEED)/report.json $(IO_DIR)/seed$(IO_SEED)/io_delays.json \
	    rtl/ctrl/psw_ctrl.v $(IO_DIR)/seed$(IO_SEED)/budget.txt

# the budget check on broken copies of the same route
io-timing-test: io-timing
	python3 flow/test_check_io.py $(IO_DIR)/seed$(IO_SEED)/report.json \
	    $(IO_DIR)/seed$(IO_SEED)/io_delays.json rtl/ctrl/psw_ctrl.v \
	    tests/cases/io_known_misses.txt $(IO_DIR)/bad

LINT_TARGETS += io-timing io-timing-test
