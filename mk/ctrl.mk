# ============================================================================
# ctrl.mk  Lint and smoke tests of the control units
# ============================================================================

CTRL_BUILD := $(BUILD)/ctrl
CTRL_RTL   := $(sort $(wildcard rtl/ctrl/*.v))
CTRL_TB    := tb/unit/ctrl_smoke
CTRL_BENCH := tb_regs tb_sup tb_stats tb_ctrl
CTRL_LIB   := $(filter %.v,$(COMMON))

# Resets are voted and then used both as clears and as run enables, which
# SYNCASYNCNET reports. Copy 0 drives the untriplicated data path, so the
# other copies' decode outputs stay unread. Outputs that a wrapper does not
# need are left open on purpose.
CTRL_LINT_FLAGS := rtl/ctrl/psw_ctrl.vlt -Wall -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Irtl/common -Irtl/ctrl

.PHONY: ctrl-lint ctrl-smoke ctrl-plant ctrl-sync-check

ctrl-lint:
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_rst  $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_qspi $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_regs $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_clk_sup $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_stats $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_ecclog $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_mdio $(CTRL_RTL) $(CTRL_LIB)
	verilator --lint-only $(CTRL_LINT_FLAGS) --top-module psw_ctrl $(CTRL_RTL) $(CTRL_LIB)

# Every bench prints PASS on its last line only when all its checks held.
# Every bench runs, so one failure does not hide another's.
ctrl-smoke:
	@mkdir -p $(CTRL_BUILD)
	@failed=; for t in $(CTRL_BENCH); do \
	    iverilog -g2005 -Wall -Wno-timescale -o $(CTRL_BUILD)/$$t.vvp \
	        -I rtl/common -I $(CTRL_TB) $(CTRL_TB)/$$t.v $(CTRL_TB)/tb_models.v rtl/top/psw_clkmux.v $(CTRL_RTL) $(CTRL_LIB) || \
	        { echo "ctrl-smoke: $$t did not build"; failed="$$failed $$t"; continue; } ; \
	    timeout 600 vvp -n $(CTRL_BUILD)/$$t.vvp > $(CTRL_BUILD)/$$t.log 2>&1 || \
	        { tail -20 $(CTRL_BUILD)/$$t.log; echo "ctrl-smoke: $$t did not finish"; failed="$$failed $$t"; continue; } ; \
	    grep '^FAIL' $(CTRL_BUILD)/$$t.log || true ; \
	    if grep -q "^PASS $$t" $(CTRL_BUILD)/$$t.log; then echo "ctrl-smoke: $$t passed"; \
	    else echo "ctrl-smoke: $$t failed"; failed="$$failed $$t"; fi ; \
	done; \
	[ -z "$$failed" ] || { echo "ctrl-smoke: failed:$$failed"; exit 1; }

# Each planted fault must make its bench fail.
ctrl-plant:
	tb/unit/ctrl_smoke/plant.sh $(CTRL_BUILD)

# The groups that feed per-copy synchronizers keep a next state per copy. The
# check must pass on the RTL and fail with the configuration group shared.
CTRL_SYNC_PLANT := $(CTRL_BUILD)/sync_plant

ctrl-sync-check:
	tb/unit/ctrl_smoke/sync_check.sh $(CTRL_BUILD)/sync rtl/ctrl
	rm -rf $(CTRL_SYNC_PLANT) && mkdir -p $(CTRL_SYNC_PLANT)/rtl
	cp rtl/ctrl/*.v $(CTRL_SYNC_PLANT)/rtl/
	sed -i 's/\.INIT(CFG_INIT)) u_cfg/.INIT(CFG_INIT), .SHARE(1)) u_cfg/' $(CTRL_SYNC_PLANT)/rtl/psw_regs.v
	! cmp -s rtl/ctrl/psw_regs.v $(CTRL_SYNC_PLANT)/rtl/psw_regs.v
	@if tb/unit/ctrl_smoke/sync_check.sh $(CTRL_SYNC_PLANT) $(CTRL_SYNC_PLANT)/rtl; then \
	    echo "ctrl-sync-check: shared configuration not caught"; exit 1; \
	else echo "ctrl-sync-check: shared configuration caught"; fi

# ----------------------------------------------------------------------------
# Out of context, seeds 1 to 4, three at a time
# ----------------------------------------------------------------------------

# Every clock is constrained at the supervisor's 166 MHz (125 MHz plus a
# third), so only clk_sup is judged here. The other clocks' figures are
# recorded in each seed's summary.
CTRL_OOC      := $(CTRL_BUILD)/ooc
CTRL_OOC_JOBS ?= 3

.PHONY: ctrl-ooc ctrl-ooc-check

ctrl-ooc:
	@mkdir -p $(CTRL_OOC)
	printf '%s\n' 1 2 3 4 | xargs -P $(CTRL_OOC_JOBS) -I{} sh -c \
	    'flow/ooc.sh psw_ctrl "$(CTRL_RTL) $(CTRL_LIB)" 166 {} $(CTRL_OOC)/seed{} > $(CTRL_OOC)/seed{}.txt 2>&1 || true'
	$(MAKE) --no-print-directory ctrl-ooc-check

# each seed needs a finished log, no hold violation and clk_sup at 166 MHz
ctrl-ooc-check:
	@set -e; for s in 1 2 3 4; do \
	    grep -q "Program finished normally" $(CTRL_OOC)/seed$$s/pnr.log || { echo "ctrl-ooc: seed $$s did not finish"; exit 1; } ; \
	    sed -n '/Routing complete/,$$p' $(CTRL_OOC)/seed$$s/pnr.log | grep -q "Critical path report" || \
	        { echo "ctrl-ooc: seed $$s has no timing report after routing"; exit 1; } ; \
	    ! grep -q "Hold/min time violations" $(CTRL_OOC)/seed$$s/pnr.log || { echo "ctrl-ooc: seed $$s has hold violations"; exit 1; } ; \
	    f=$(CTRL_OOC)/seed$$s/fmax.txt; \
	    grep -q '^clk_sup ' $$f || { echo "ctrl-ooc: seed $$s has no clk_sup figure"; exit 1; } ; \
	    awk -v s=$$s '$$1 == "clk_sup" { print "ctrl-ooc: seed " s " clk_sup " $$2 " MHz"; exit !($$2 >= 166) }' $$f ; \
	done

FULL_TARGETS += ctrl-ooc

LINT_TARGETS += ctrl-lint
TEST_TARGETS += ctrl-smoke
FULL_TARGETS += ctrl-plant ctrl-sync-check

# ----------------------------------------------------------------------------
# Statistics pre-counters at the worst take interval
# ----------------------------------------------------------------------------

# The planted run holds the register clock until the byte counter moves past
# its 14-bit range, so the read-back of counter 1 must be wrong.
STATS_DELTA_VVP := $(CTRL_BUILD)/tb_stats_delta.vvp

.PHONY: ctrl-stats-delta ctrl-stats-delta-plant

$(STATS_DELTA_VVP): $(CTRL_TB)/tb_stats_delta.v $(CTRL_TB)/tb_models.v rtl/top/psw_clkmux.v $(CTRL_RTL) $(CTRL_LIB)
	@mkdir -p $(CTRL_BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -I rtl/common -I $(CTRL_TB) $^

ctrl-stats-delta: $(STATS_DELTA_VVP)
	timeout 900 vvp -n $< > $(CTRL_BUILD)/tb_stats_delta.log 2>&1 || \
	    { tail -20 $(CTRL_BUILD)/tb_stats_delta.log; echo "ctrl-stats-delta: bench did not finish"; exit 1; }
	@grep '^FAIL\|^info' $(CTRL_BUILD)/tb_stats_delta.log || true
	@grep -q '^PASS tb_stats_delta' $(CTRL_BUILD)/tb_stats_delta.log || { echo "ctrl-stats-delta: failed"; exit 1; }
	@echo "ctrl-stats-delta: passed"

ctrl-stats-delta-plant: $(STATS_DELTA_VVP)
	timeout 900 vvp -n $< +past_range > $(CTRL_BUILD)/tb_stats_delta_plant.log 2>&1 || \
	    { tail -20 $(CTRL_BUILD)/tb_stats_delta_plant.log; echo "ctrl-stats-delta-plant: bench did not finish"; exit 1; }
	@grep '^FAIL\|^info' $(CTRL_BUILD)/tb_stats_delta_plant.log || true
	@! grep -q '^PASS tb_stats_delta' $(CTRL_BUILD)/tb_stats_delta_plant.log || \
	    { echo "ctrl-stats-delta-plant: delta past the range not caught"; exit 1; }
	@grep -q '^FAIL counter 1 reads' $(CTRL_BUILD)/tb_stats_delta_plant.log || \
	    { echo "ctrl-stats-delta-plant: bench failed, but not on the byte counter"; exit 1; }
	@echo "ctrl-stats-delta-plant: delta past the range caught"

TEST_TARGETS += ctrl-stats-delta
FULL_TARGETS += ctrl-stats-delta-plant
