# ============================================================================
# realign_exh.mk  Exhaustive realigner unit test and its planted faults
# ============================================================================

REALIGN_EXH_DIR    := $(BUILD)/realign_exh
REALIGN_EXH_TB     := tb/unit/realign_exhaustive
REALIGN_EXH_RTL    := $(sort $(wildcard rtl/realign/*.v))
REALIGN_EXH_LIB    := $(filter-out %/psw_ecc_enc.v %/psw_ecc_dec.v,$(sort $(wildcard rtl/common/*.v)))
REALIGN_EXH_CPP    := $(REALIGN_EXH_TB)/tb_realign.cpp $(REALIGN_EXH_TB)/realign_bench.cpp
REALIGN_EXH_SRC    := $(REALIGN_EXH_CPP) $(REALIGN_EXH_TB)/realign_bench.h $(REALIGN_EXH_TB)/realign_public.vlt
REALIGN_EXH_FAULTS := tests/cases/realign_faults.txt
REALIGN_EXH_SEED   ?= 1
REALIGN_EXH_ARGS   ?=

REALIGN_EXH_VFLAGS := --cc --exe --build -j 3 --top-module psw_realigner -Wno-fatal -Wno-lint -Wno-style \
                      -Irtl/common -CFLAGS "-O2 -std=c++17" \
                      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: realign-exhaustive realign-exhaustive-faults

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(REALIGN_EXH_DIR)/bench.sha: FORCE
	@$(STAMP) $@ $(REALIGN_EXH_RTL) $(COMMON) $(REALIGN_EXH_SRC) mk/realign_exh.mk

$(REALIGN_EXH_DIR)/faults.sha: FORCE
	@$(STAMP) $@ $(REALIGN_EXH_RTL) $(COMMON) $(REALIGN_EXH_SRC) $(REALIGN_EXH_TB)/mutant/psw_realigner.v \
	    mk/realign_exh.mk

# The bench builds against copies of the SECDED encoder and decoder whose
# check masks are local parameters. Verilator otherwise evaluates ecc_mask()
# on every cycle and the run is about fifty times slower. A copy that does not
# show both edits stops the build, so that a changed library cannot slip
# through unedited; a library that already holds the masks as parameters is
# copied unchanged.
#
# build <dir> <rtl files>
define realign_exh_build
	@test -n "$(REALIGN_EXH_RTL)" || { echo "realign-exhaustive: no RTL in rtl/realign"; exit 1; }
	rm -rf $(1).new && mkdir -p $(1).new/ecc
	@for f in enc:g_check dec:g_syn; do \
	    name=psw_ecc_$${f%%:*}.v; block=$${f#*:}; \
	    if grep -q 'ecc_mask(j))' rtl/common/$$name; then \
	        sed -e "/begin : $$block/a\            localparam [DW-1:0] ECC_MASK = ecc_mask(j);" \
	            -e 's/ecc_mask(j))/ECC_MASK)/' rtl/common/$$name > $(1).new/ecc/$$name; \
	        [ "$$(grep -c ECC_MASK $(1).new/ecc/$$name)" = 2 ] || \
	            { echo "realign-exhaustive: $$name has changed, mask copy not made"; exit 1; }; \
	    else \
	        cp rtl/common/$$name $(1).new/ecc/$$name; \
	    fi; \
	done
	verilator $(REALIGN_EXH_VFLAGS) -Mdir $(1).new -o Vtb_realign $(REALIGN_EXH_TB)/realign_public.vlt \
	    $(2) $(REALIGN_EXH_LIB) $(1).new/ecc/psw_ecc_enc.v $(1).new/ecc/psw_ecc_dec.v \
	    $(abspath $(REALIGN_EXH_CPP)) > $(1).new/build.log 2>&1 || { tail -30 $(1).new/build.log; exit 1; }
	rm -rf $(1) && mv $(1).new $(1)
endef

$(REALIGN_EXH_DIR)/obj/Vtb_realign: $(REALIGN_EXH_DIR)/bench.sha
	$(call realign_exh_build,$(REALIGN_EXH_DIR)/obj,$(REALIGN_EXH_RTL))

# The faults sit in a wrapper around a copy of the RTL whose top module is
# renamed, so the unit's own files stay untouched.
$(REALIGN_EXH_DIR)/faults/Vtb_realign: $(REALIGN_EXH_DIR)/faults.sha
	@test -n "$(REALIGN_EXH_RTL)" || { echo "realign-exhaustive-faults: no RTL in rtl/realign"; exit 1; }
	rm -rf $(REALIGN_EXH_DIR)/faults_rtl && mkdir -p $(REALIGN_EXH_DIR)/faults_rtl
	cp $(REALIGN_EXH_RTL) $(REALIGN_EXH_DIR)/faults_rtl/
	sed -i 's/^module psw_realigner\b/module psw_realigner_core/' $(REALIGN_EXH_DIR)/faults_rtl/psw_realigner.v
	@grep -q '^module psw_realigner_core' $(REALIGN_EXH_DIR)/faults_rtl/psw_realigner.v || \
	    { echo "realign-exhaustive-faults: top module not renamed"; exit 1; }
	$(call realign_exh_build,$(REALIGN_EXH_DIR)/faults,$(REALIGN_EXH_DIR)/faults_rtl/*.v \
	    $(REALIGN_EXH_TB)/mutant/psw_realigner.v)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A time-out or crash leaves no closing line, so one is written for it.
realign-exhaustive: $(REALIGN_EXH_DIR)/obj/Vtb_realign
	@cd $(REALIGN_EXH_DIR) && timeout 900 obj/Vtb_realign +seed=$(REALIGN_EXH_SEED) $(REALIGN_EXH_ARGS) \
	    > run.log 2>&1; status=$$?; \
	grep -m 30 '^ERROR' run.log; sed -n '/^exhaustive combinations/,$$p' run.log; \
	if ! tail -1 run.log | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    echo "realign-exhaustive: bench ended with status $$status before its summary"; \
	    echo "0 passed, 1 failed"; exit 1; fi; \
	[ $$status -eq 0 ]

# Every fault must fail the bench with its own message.
realign-exhaustive-faults: $(REALIGN_EXH_DIR)/faults/Vtb_realign
	@missed=0; cd $(REALIGN_EXH_DIR) && \
	while read -r fault phases pattern; do \
	    case "$$fault" in ''|\#*) continue;; esac; \
	    timeout 900 faults/Vtb_realign +fault=$$fault +phases=$$phases +max_errors=20 > fault$$fault.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -Eq "$$pattern" fault$$fault.log; then \
	        echo "fault $$fault caught: $$(grep -m 1 -E "$$pattern" fault$$fault.log)"; \
	    else \
	        echo "fault $$fault not caught (status $$status)"; missed=$$((missed + 1)); \
	    fi; \
	done < $(abspath $(REALIGN_EXH_FAULTS)); \
	[ $$missed -eq 0 ]

TEST_TARGETS += realign-exhaustive realign-exhaustive-faults
