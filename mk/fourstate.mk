# ============================================================================
# fourstate.mk  Four-state run of the core in Icarus Verilog
# ============================================================================

FS_DIR   := $(BUILD)/fourstate
FS_TB    := tb/fourstate
FS_LIST  := rtl/files.f
FS_RTL    = $(shell sed -e 's/\#.*//' $(FS_LIST) 2>/dev/null)
FS_INC   := -I rtl/common -I rtl/ingress -I rtl/egress -I rtl/realign -I rtl/port -I rtl/ctrl

.PHONY: four-state four-state-plant

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(FS_DIR)/inputs.stamp: FORCE
	@mkdir -p $(FS_DIR)
	@$(STAMP) $@ $(FS_LIST) $(FS_RTL) $(FS_TB)/fs_top.v mk/fourstate.mk

# build <dir> <extra iverilog flags>
define fs_build
	rm -rf $(1) && mkdir -p $(1)
	mkdir -p $(1)/src
	sed -e 's/#.*//' -e '/^[[:space:]]*$$$$/d' $(FS_LIST) > $(1)/src/files.f
	iverilog -g2012 -Wall -Wno-timescale -Wno-portbind -Wno-implicit-dimensions -Wno-sensitivity-entire-array \
	    $(2) -s fs_top -o $(1)/fs.vvp $(FS_INC) -c $(1)/src/files.f $(FS_TB)/fs_top.v \
	    > $(1)/build.log 2>&1 || { cat $(1)/build.log; rm -f $(1)/fs.vvp; exit 1; }
endef

$(FS_DIR)/obj/fs.vvp: $(FS_DIR)/inputs.stamp
	$(call fs_build,$(FS_DIR)/obj,)

$(FS_DIR)/plant/fs.vvp: $(FS_DIR)/inputs.stamp
	$(call fs_build,$(FS_DIR)/plant,-DFS_PLANT)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The run passes on its PASS line alone, and never with an RTL check's ERROR
# line in the log.
four-state: $(FS_DIR)/obj/fs.vvp
	timeout 900 vvp -n $< > $(FS_DIR)/run.log 2>&1 || true
	grep -v "FOURSTATE: checked" $(FS_DIR)/run.log | tail -n 20
	! grep -q "ERROR" $(FS_DIR)/run.log
	grep -q "^PASS four-state" $(FS_DIR)/run.log

# the bench must fail on an unknown value planted after reset
four-state-plant: $(FS_DIR)/plant/fs.vvp
	timeout 900 vvp -n $< > $(FS_DIR)/plant.log 2>&1 || true
	grep -v "FOURSTATE: checked" $(FS_DIR)/plant.log | tail -n 20
	@if grep -q "^PASS four-state" $(FS_DIR)/plant.log; then \
	  echo "planted unknown value not detected"; exit 1; \
	else echo "planted unknown value detected"; fi

TEST_TARGETS += four-state
FULL_TARGETS += four-state-plant
