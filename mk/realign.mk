# ============================================================================
# realign.mk  Realigner smoke test
# ============================================================================

REALIGN_DIR := $(BUILD)/realign
REALIGN_RTL := $(sort $(wildcard rtl/realign/*.v))
REALIGN_LIB := $(addprefix rtl/common/,psw_ecc_enc.v psw_ecc_dec.v psw_ram_sdp.v \
                   psw_tmr_reg.v psw_tmr_copy.v psw_vote3.v)
REALIGN_TB  := tb/unit/realign_smoke/tb_realign_smoke.v
REALIGN_SIM := iverilog -g2005 -Wall -I rtl/common -s tb_realign_smoke

TEST_TARGETS += realign-smoke
FULL_TARGETS += realign-smoke-mutant

.PHONY: realign-smoke realign-smoke-mutant

realign-smoke:
	mkdir -p $(REALIGN_DIR)
	$(REALIGN_SIM) -o $(REALIGN_DIR)/smoke.vvp $(REALIGN_TB) $(REALIGN_RTL) $(REALIGN_LIB)
	timeout 900 vvp -n $(REALIGN_DIR)/smoke.vvp > $(REALIGN_DIR)/smoke.log
	tail -n 2 $(REALIGN_DIR)/smoke.log
	grep -q '^PASS$$' $(REALIGN_DIR)/smoke.log

# ----------------------------------------------------------------------------
# Planted bug
# ----------------------------------------------------------------------------

# A pending word that is written to its own word address instead of the next
# one when the closing piece crosses a word must fail the smoke test. The
# copy is compared with the source so that an edited line cannot slip past.
REALIGN_MUT := $(REALIGN_DIR)/mutant

realign-smoke-mutant:
	mkdir -p $(REALIGN_MUT)
	sed 's/wire last_next = front0 > 5.d16;/wire last_next = front0 > 5'"'"'d17;/' \
	    rtl/realign/psw_realign_port.v > $(REALIGN_MUT)/psw_realign_port.v
	! cmp -s rtl/realign/psw_realign_port.v $(REALIGN_MUT)/psw_realign_port.v
	$(REALIGN_SIM) -Ptb_realign_smoke.FRAMES=150 -o $(REALIGN_MUT)/smoke.vvp $(REALIGN_TB) \
	    $(REALIGN_MUT)/psw_realign_port.v rtl/realign/psw_realigner.v $(REALIGN_LIB)
	timeout 900 vvp -n $(REALIGN_MUT)/smoke.vvp > $(REALIGN_MUT)/smoke.log
	tail -n 2 $(REALIGN_MUT)/smoke.log
	grep -q '^FAIL$$' $(REALIGN_MUT)/smoke.log
