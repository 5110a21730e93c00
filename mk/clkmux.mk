# ============================================================================
# clkmux.mk  Clock multiplexer bench with single-flop upsets
# ============================================================================

CLKMUX_DIR := $(BUILD)/clkmux
CLKMUX_TB  := tb/unit/clkmux
CLKMUX_SIM := iverilog -g2005 -Wall -Wno-timescale -s tb_clkmux

TEST_TARGETS += clkmux-test

.PHONY: clkmux-test

# Transmit and register clock pairs, each flop of the multiplexer flipped at
# 60 times. The former single-flop multiplexer must fail the same bench.
clkmux-test:
	mkdir -p $(CLKMUX_DIR)
	@set -e; for pair in tx:8000:8130 reg:20000:20100; do \
	    name=$${pair%%:*}; periods=$${pair#*:}; \
	    for rtl in triple single; do \
	        if [ $$rtl = triple ]; then src=rtl/top/psw_clkmux.v; def=; \
	        else src=$(CLKMUX_TB)/psw_clkmux_single.v; def=-DSINGLE_FLOPS; fi; \
	        $(CLKMUX_SIM) $$def -Ptb_clkmux.PERIOD_A=$${periods%%:*} -Ptb_clkmux.PERIOD_B=$${periods#*:} \
	            -o $(CLKMUX_DIR)/$$name-$$rtl.vvp $(CLKMUX_TB)/tb_clkmux.v $(CLKMUX_TB)/tb_models.v $$src; \
	        timeout 600 vvp -n $(CLKMUX_DIR)/$$name-$$rtl.vvp > $(CLKMUX_DIR)/$$name-$$rtl.log 2>&1 || \
	            { tail -5 $(CLKMUX_DIR)/$$name-$$rtl.log; echo "clkmux-test: $$name-$$rtl did not finish"; exit 1; }; \
	        echo "$$name $$rtl: $$(grep "flips of" $(CLKMUX_DIR)/$$name-$$rtl.log)"; \
	        if [ $$rtl = triple ]; then \
	            grep -q '^PASS tb_clkmux$$' $(CLKMUX_DIR)/$$name-$$rtl.log || \
	                { echo "clkmux-test: $$name clocks failed"; exit 1; }; \
	        else \
	            grep -q '^FAIL tb_clkmux$$' $(CLKMUX_DIR)/$$name-$$rtl.log || \
	                { echo "clkmux-test: the single-flop multiplexer passed on $$name clocks"; exit 1; }; \
	        fi; \
	    done; \
	done
	@echo "clkmux-test: PASS, every flip masked on both clock pairs, the single-flop multiplexer refused"
