# ============================================================================
# ingress.mk  Ingress unit: lint, smoke testbench, out-of-context timing
# ============================================================================

INGRESS_BUILD := $(BUILD)/ingress
INGRESS_TB    := tb/unit/ingress_smoke/tb_ingress_smoke.sv
INGRESS_RTL   := $(sort $(wildcard rtl/ingress/*.v)) \
                 $(addprefix rtl/common/,psw_tmr_reg.v psw_tmr_copy.v psw_vote3.v \
                     psw_ecc_enc.v psw_ecc_dec.v psw_ram_tdp.v psw_ram_sdp.v)
INGRESS_INC   := rtl/ingress/psw_ingress_crc.vh rtl/common/psw_ecc_func.vh
INGRESS_SEED  ?= 1

.PHONY: ingress-lint ingress-smoke ingress-ooc

ingress-lint:
	verilator --lint-only -Wall -Irtl/common -Irtl/ingress --top-module psw_ingress \
	    flow/lint.vlt tb/unit/ingress_smoke/ingress_lint.vlt $(INGRESS_RTL)

$(INGRESS_BUILD)/smoke.stamp: FORCE
	@$(STAMP) $@ $(INGRESS_RTL) $(INGRESS_INC) $(INGRESS_TB) mk/ingress.mk

$(INGRESS_BUILD)/smoke/tb: $(INGRESS_BUILD)/smoke.stamp
	rm -rf $(INGRESS_BUILD)/smoke && mkdir -p $(INGRESS_BUILD)/smoke
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	    -Irtl/common -Irtl/ingress --top-module tb_ingress_smoke \
	    -MAKEFLAGS OPT_FAST=-O1 -Mdir $(INGRESS_BUILD)/smoke -o tb \
	    $(INGRESS_TB) $(INGRESS_RTL) > $(INGRESS_BUILD)/smoke/build.log 2>&1 || \
	    { tail -20 $(INGRESS_BUILD)/smoke/build.log; rm -f $@; exit 1; }

# The bench prints its closing line, with "1 passed", only when every check held.
ingress-smoke: $(INGRESS_BUILD)/smoke/tb
	timeout 900 $< +seed=$(INGRESS_SEED) > $(INGRESS_BUILD)/smoke.log 2>&1 || true
	@grep '^ERROR' $(INGRESS_BUILD)/smoke.log | head -20 || true
	@tail -n 4 $(INGRESS_BUILD)/smoke.log | grep 'passed\|frames\|peak' || true
	@grep -q '^ingress_smoke: 1 passed, 0 failed' $(INGRESS_BUILD)/smoke.log || \
	    { echo "ingress-smoke: failed"; exit 1; }

# Out-of-context timing at 125 MHz, a third above the fabric clock, on
# four seeds, three at a time, with nextpnr's hold line read on each.
INGRESS_OOC_SEEDS ?= 1 2 3 4

ingress-ooc:
	@mkdir -p $(INGRESS_BUILD)/ooc
	printf '%s\n' $(INGRESS_OOC_SEEDS) | xargs -P 3 -I{} sh -c \
	    'flow/ooc.sh psw_ingress "$(INGRESS_RTL)" 125 {} $(INGRESS_BUILD)/ooc/seed{} \
	         > $(INGRESS_BUILD)/ooc/seed{}.txt 2>&1' || true
	@rc=0; for s in $(INGRESS_OOC_SEEDS); do \
	    d=$(INGRESS_BUILD)/ooc/seed$$s; \
	    cat $(INGRESS_BUILD)/ooc/seed$$s.txt; \
	    python3 flow/check_timing.py $$d/pnr.log $$d/report.json $$d/timing.md || rc=1; \
	    grep '^Hold' $$d/timing.md || rc=1; \
	done; exit $$rc

LINT_TARGETS += ingress-lint
TEST_TARGETS += ingress-smoke
FULL_TARGETS += ingress-ooc
