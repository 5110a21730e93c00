# ============================================================================
# port.mk  Ethernet port: lint, smoke testbench, out-of-context timing
# ============================================================================

PORT_BUILD := $(BUILD)/port
PORT_TB    := tb/unit/port_smoke
PORT_RTL   := $(sort $(wildcard rtl/port/*.v)) \
              $(addprefix rtl/common/,psw_afifo.v psw_crc32.v psw_tmr_reg.v psw_tmr_copy.v \
                  psw_vote3.v psw_sync.v psw_ecc_enc.v psw_ecc_dec.v psw_ram_sdp.v)

.PHONY: port-lint port-smoke port-ooc

port-lint:
	verilator --lint-only -Wall -Irtl/common --top-module psw_port \
	    flow/lint.vlt $(PORT_TB)/port_lint.vlt $(PORT_RTL)

# The bench prints its PASS line only when every check held.
port-smoke:
	@mkdir -p $(PORT_BUILD)
	iverilog -g2005 -Wall -Wno-timescale -I rtl/common -o $(PORT_BUILD)/smoke.vvp \
	    $(PORT_TB)/tb_port_smoke.v $(PORT_RTL)
	timeout 900 vvp -n $(PORT_BUILD)/smoke.vvp > $(PORT_BUILD)/smoke.log 2>&1 || \
	    { tail -20 $(PORT_BUILD)/smoke.log; echo "port-smoke: bench did not finish"; exit 1; }
	@grep '^FAIL' $(PORT_BUILD)/smoke.log || true
	@grep -q '^port_smoke: PASS' $(PORT_BUILD)/smoke.log || { echo "port-smoke: failed"; exit 1; }
	@echo "port-smoke: passed"

# Out-of-context timing with one target for all three clocks, a third
# above the 125 MHz port clocks and so above the fabric's own margin.
# Seeds 1 to 4, three at a time, each with nextpnr's hold line read
# (PORT_OOC_SEEDS=2 for one seed).
PORT_OOC_SEEDS ?= 1 2 3 4

port-ooc:
	@mkdir -p $(PORT_BUILD)
	printf '%s\n' $(PORT_OOC_SEEDS) | xargs -P 3 -I{} sh -c \
	    'sh flow/ooc.sh psw_port "$(PORT_RTL)" 166 {} $(PORT_BUILD)/ooc_seed{} \
	         > $(PORT_BUILD)/ooc_seed{}.txt 2>&1' || true
	@rc=0; for s in $(PORT_OOC_SEEDS); do \
	    d=$(PORT_BUILD)/ooc_seed$$s; \
	    cat $(PORT_BUILD)/ooc_seed$$s.txt; \
	    python3 flow/check_timing.py $$d/pnr.log $$d/report.json $$d/timing.md || rc=1; \
	    grep '^Hold' $$d/timing.md || rc=1; \
	done; exit $$rc

LINT_TARGETS += port-lint
TEST_TARGETS += port-smoke
FULL_TARGETS += port-ooc
