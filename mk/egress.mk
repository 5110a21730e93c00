# ============================================================================
# egress.mk  Egress unit: lint, smoke test, planted bug, out-of-context run
# ============================================================================

EGRESS_DIR  := $(BUILD)/egress
EGRESS_RTL  := $(sort $(wildcard rtl/egress/*.v))
EGRESS_LIB  := $(addprefix rtl/common/,psw_tmr_reg.v psw_tmr_copy.v psw_vote3.v \
                 psw_ecc_enc.v psw_ecc_dec.v psw_ram_sdp.v psw_ram_tdp.v)
EGRESS_TB   := tb/unit/egress_smoke/tb_egress.sv
EGRESS_VLT  := tb/unit/egress_smoke/egress.vlt
EGRESS_SEED ?= 1

# Warnings of the common library are left to its own lint; any warning that
# points into rtl/egress fails this one.
EGRESS_LINT_FLAGS := -Wall -Wno-fatal -Wno-SYNCASYNCNET -Irtl/common flow/lint.vlt $(EGRESS_VLT)

# The unroll limits let Verilator fold the SECDED position and mask functions
# into constants; below them every encoder evaluates its masks at run time.
EGRESS_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
                 --unroll-count 1000 --unroll-stmts 1000000 \
                 --top-module tb_egress -Irtl/common \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: egress-lint egress-smoke egress-mutant egress-ooc

egress-lint:
	@mkdir -p $(EGRESS_DIR)
	verilator --lint-only $(EGRESS_LINT_FLAGS) --top-module psw_egress $(EGRESS_RTL) $(EGRESS_LIB) \
	    > $(EGRESS_DIR)/lint.log 2>&1; echo "verilator exit $$?" >> $(EGRESS_DIR)/lint.log
	@grep -q '^verilator exit 0' $(EGRESS_DIR)/lint.log || { cat $(EGRESS_DIR)/lint.log; exit 1; }
	@! grep '^%\(Warning\|Error\)[^:]*: rtl/egress/' $(EGRESS_DIR)/lint.log

# ----------------------------------------------------------------------------
# Smoke test
# ----------------------------------------------------------------------------

$(EGRESS_DIR)/smoke.sha: FORCE
	@$(STAMP) $@ $(EGRESS_RTL) $(EGRESS_LIB) $(EGRESS_TB) $(EGRESS_VLT) rtl/common/psw_ecc_func.vh mk/egress.mk

# build <dir> <rtl files>
define egress_build
	rm -rf $(1) && mkdir -p $(1)
	verilator $(EGRESS_VFLAGS) -Mdir $(1) -o Vtb_egress $(EGRESS_VLT) $(EGRESS_TB) $(2) $(EGRESS_LIB) \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; rm -f $(1)/Vtb_egress; exit 1; }
endef

# The bench prints PASS at its end only when every check held. The RAM
# models report port collisions and FIFO overflows as ERROR lines, which fail
# the run as well.
define egress_run
	timeout 900 $(1)/Vtb_egress +seed=$(EGRESS_SEED) > $(1)/run.log 2>&1 || echo "egress bench exit $$?" >> $(1)/run.log
	grep -m 20 'ERROR' $(1)/run.log || true
	grep '^\(PASS\|FAIL\|admitted\)' $(1)/run.log || true
endef

$(EGRESS_DIR)/smoke/Vtb_egress: $(EGRESS_DIR)/smoke.sha
	$(call egress_build,$(EGRESS_DIR)/smoke,$(EGRESS_RTL))

egress-smoke: $(EGRESS_DIR)/smoke/Vtb_egress
	$(call egress_run,$(EGRESS_DIR)/smoke)
	@! grep -q 'ERROR' $(EGRESS_DIR)/smoke/run.log
	@grep -q '^PASS egress_smoke' $(EGRESS_DIR)/smoke/run.log

# ----------------------------------------------------------------------------
# Planted bug
# ----------------------------------------------------------------------------

# Admission without the slack word must fail the boundary phase. The sed
# result is compared with the source, so that a rewritten line cannot leave an
# unchanged copy that passes.
EGRESS_MUTANT := $(EGRESS_DIR)/mutant

$(EGRESS_MUTANT)/obj/Vtb_egress: $(EGRESS_DIR)/smoke.sha
	rm -rf $(EGRESS_MUTANT) && mkdir -p $(EGRESS_MUTANT)/rtl
	cp $(EGRESS_RTL) $(EGRESS_MUTANT)/rtl/
	sed -i 's/(free_now\[10:0\] >= req_need)/(free_now[10:0] >= req_bytes)/' \
	    $(EGRESS_MUTANT)/rtl/psw_egress_qm.v
	@if cmp -s rtl/egress/psw_egress_qm.v $(EGRESS_MUTANT)/rtl/psw_egress_qm.v; then \
	    echo "egress-mutant: admission line not found, no bug planted"; exit 1; fi
	$(call egress_build,$(EGRESS_MUTANT)/obj,$(addprefix $(EGRESS_MUTANT)/rtl/,$(notdir $(EGRESS_RTL))))

egress-mutant: $(EGRESS_MUTANT)/obj/Vtb_egress
	$(call egress_run,$(EGRESS_MUTANT)/obj)
	@if grep -q '^PASS' $(EGRESS_MUTANT)/obj/run.log; then \
	    echo "egress-mutant: planted bug not caught"; exit 1; fi
	@grep -q 'grant .* expected' $(EGRESS_MUTANT)/obj/run.log || { \
	    echo "egress-mutant: no admission decision failed"; exit 1; }
	@echo "egress-mutant: planted bug caught"

# ----------------------------------------------------------------------------
# Out-of-context synthesis and timing
# ----------------------------------------------------------------------------

# Seeds run side by side, at most EGRESS_OOC_JOBS at a time. Every seed must
# meet 125 MHz with no hold violation in nextpnr's report.
EGRESS_OOC_SEEDS ?= 1 2 3 4
EGRESS_OOC_JOBS  ?= 3

egress-ooc:
	@mkdir -p $(EGRESS_DIR)/ooc
	printf '%s\n' $(EGRESS_OOC_SEEDS) | xargs -P $(EGRESS_OOC_JOBS) -I{} sh -c \
	    'flow/ooc.sh psw_egress "$(EGRESS_LIB) $(EGRESS_RTL)" 125 {} $(EGRESS_DIR)/ooc/seed{} \
	         > $(EGRESS_DIR)/ooc/seed{}.txt 2>&1' || true
	@rc=0; for s in $(EGRESS_OOC_SEEDS); do \
	    d=$(EGRESS_DIR)/ooc/seed$$s; \
	    cat $(EGRESS_DIR)/ooc/seed$$s.txt; \
	    python3 flow/check_timing.py $$d/pnr.log $$d/report.json $$d/timing.md || rc=1; \
	    grep '^Hold' $$d/timing.md || rc=1; \
	done; exit $$rc

LINT_TARGETS += egress-lint
TEST_TARGETS += egress-smoke
FULL_TARGETS += egress-mutant egress-ooc
