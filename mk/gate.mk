# ============================================================================
# gate.mk  Gate-level smoke test of the synthesized core against the RTL
# ============================================================================

GATE_DIR    := $(BUILD)/gate
GATE_TB     := tb/gate
GATE_CELLS   = $(shell yosys-config --datdir)/ecp5
GATE_LIST   := rtl/files.f
GATE_RTL     = $(shell sed -e 's/\#.*//' $(GATE_LIST) 2>/dev/null)
GATE_CPP    := $(GATE_TB)/gate_main.cpp $(addprefix tb/top/,tb_sim.cpp tb_bfm.cpp tb_board.cpp \
                 tb_bench.cpp tb_tests.cpp)
GATE_HDR    := $(wildcard tb/top/*.h)
GATE_MODEL  := model/ref/psw_model.cpp
GATE_MODELS := $(GATE_TB)/trellis_ff_m.v $(GATE_TB)/dp16kd.v
GATE_JOBS   ?= 3

# power-up, 24 learning broadcasts flooded to every port, then two unicast
# frames from every port, and the counter check
GATE_TEST   ?= +test=unicast +frames=2 +seed=12

GATE_VFLAGS := --cc --exe --build -j $(GATE_JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
               -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
               -CFLAGS "-O1 -std=c++17 -I$(abspath tb/top) -I$(abspath model/ref)" \
               -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

.PHONY: gate-smoke gate-plant

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

$(GATE_DIR)/netlist.stamp: FORCE
	@$(STAMP) $@ $(GATE_TB)/gate_netlist.py $(GATE_TB)/plant_lut.py

# netlist <json in> <dir>: the core cut from the placed netlist, as Verilog
define gate_netlist
	mkdir -p $(2)
	python3 $(GATE_TB)/gate_netlist.py $(1) $(2)/core.json
	yosys -q -p "read_json $(2)/core.json; write_verilog -noattr $(2)/core.v.tmp"
	mv $(2)/core.v.tmp $(2)/core.v
endef

$(GATE_DIR)/good/core.v: $(FLOW_DIR)/psw_top.json $(GATE_DIR)/netlist.stamp
	$(call gate_netlist,$<,$(@D))

# planted fault: one INIT bit of the LUT before port 2's tx_ctl_f flop
$(GATE_DIR)/plant/core.v: $(FLOW_DIR)/psw_top.json $(GATE_DIR)/netlist.stamp
	mkdir -p $(@D)
	python3 $(GATE_TB)/plant_lut.py $< $(@D)/psw_top.json "u_core.tx_ctl_f" 2
	$(call gate_netlist,$(@D)/psw_top.json,$(@D))
	rm -f $(@D)/psw_top.json

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(GATE_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(GATE_LIST) $(GATE_RTL) $(GATE_TB)/tb_top.v $(GATE_MODELS) $(GATE_CPP) $(GATE_HDR) \
	    $(GATE_MODEL) model/ref/psw_model.h mk/gate.mk

# build <netlist dir>
define gate_build
	rm -rf $(1)/obj.new && mkdir -p $(1)/obj.new
	sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(GATE_LIST) > $(1)/obj.new/files.vc
	sed -e 's|/[^/]*$$||' -e 's|^|-I|' $(1)/obj.new/files.vc | sort -u >> $(1)/obj.new/files.vc
	verilator $(GATE_VFLAGS) -Mdir $(1)/obj.new -o Vtb_top -I$(GATE_CELLS) \
	  -f $(1)/obj.new/files.vc $(GATE_CELLS)/common_sim.vh $(GATE_CELLS)/ccu2c_sim.vh $(GATE_MODELS) \
	  $(1)/core.v $(GATE_TB)/tb_top.v $(abspath $(GATE_CPP) $(GATE_MODEL)) \
	  > $(1)/obj.new/build.log 2>&1 || \
	  { tail -30 $(1)/obj.new/build.log; rm -f $(1)/obj.new/Vtb_top; exit 1; }
	rm -rf $(1)/obj && mv $(1)/obj.new $(1)/obj
endef

$(GATE_DIR)/good/obj/Vtb_top: $(GATE_DIR)/good/core.v $(GATE_DIR)/inputs.stamp
	$(call gate_build,$(GATE_DIR)/good)

$(GATE_DIR)/plant/obj/Vtb_top: $(GATE_DIR)/plant/core.v $(GATE_DIR)/inputs.stamp
	$(call gate_build,$(GATE_DIR)/plant)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

gate-smoke: $(GATE_DIR)/good/obj/Vtb_top
	timeout 1800 $< $(GATE_TEST) > $(GATE_DIR)/good/run.log 2>&1 || true
	tail -n 25 $(GATE_DIR)/good/run.log
	grep -q "^PASS gate" $(GATE_DIR)/good/run.log

# the comparison must fail on the planted LUT
gate-plant: $(GATE_DIR)/plant/obj/Vtb_top
	timeout 1800 $< $(GATE_TEST) > $(GATE_DIR)/plant/run.log 2>&1 || true
	tail -n 25 $(GATE_DIR)/plant/run.log
	@if grep -q "^PASS gate" $(GATE_DIR)/plant/run.log; then \
	  echo "planted LUT fault not detected"; exit 1; \
	else echo "planted LUT fault detected"; fi

FULL_TARGETS += gate-smoke gate-plant
