# ============================================================================
# tb.mk  Top-level testbench: Verilator build, short, full and coverage runs
# ============================================================================

TB_DIR      := $(BUILD)/tb
TB_TOP      := tb/top
TB_FILELIST ?= $(if $(wildcard rtl/files.f),rtl/files.f,$(TB_TOP)/stub/files.f)
TB_RTL       = $(shell sed -e 's/\#.*//' $(TB_FILELIST) 2>/dev/null)
TB_CPP      := $(addprefix $(TB_TOP)/,tb_main.cpp tb_sim.cpp tb_bfm.cpp tb_board.cpp \
                 tb_bench.cpp tb_tests.cpp)
TB_HDR      := $(wildcard $(TB_TOP)/*.h)
TB_MODEL    := model/ref/psw_model.cpp
TB_JOBS     ?= 3
TB_ARGS     ?=
TB_DEFINES  ?=

TB_VFLAGS := --cc --exe --build -j $(TB_JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
             --x-assign unique --x-initial unique --x-initial-edge $(TB_DEFINES) \
             -CFLAGS "-O2 -std=c++17 -I$(abspath $(TB_TOP)) -I$(abspath model/ref)" \
             -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

TB_INPUTS = $(TB_FILELIST) $(TB_RTL) $(TB_TOP)/tb_top.v $(TB_CPP) $(TB_HDR) $(TB_MODEL) \
            model/ref/psw_model.h mk/tb.mk

.PHONY: tb-build tb-short tb-full tb-power-up tb-coverage tb-plant

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(TB_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(TB_INPUTS)

# build <dir> <extra verilator flags>
# The file list holds one path per line and # comments; every folder in it is
# also an include folder.
define tb_build
	rm -rf $(1).new && mkdir -p $(1).new
	sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(TB_FILELIST) > $(1).new/files.vc
	sed -e 's|/[^/]*$$||' -e 's|^|-I|' $(1).new/files.vc | sort -u >> $(1).new/files.vc
	verilator $(TB_VFLAGS) $(2) -Mdir $(1).new -o Vtb_top -f $(1).new/files.vc $(TB_TOP)/tb_top.v \
	  $(abspath $(TB_CPP) $(TB_MODEL)) > $(1).new/build.log 2>&1 || \
	  { tail -30 $(1).new/build.log; rm -f $(1).new/Vtb_top $(1)/Vtb_top; exit 1; }
	rm -rf $(1) && mv $(1).new $(1)
endef

$(TB_DIR)/obj/Vtb_top: $(TB_DIR)/inputs.stamp
	$(call tb_build,$(TB_DIR)/obj,)

$(TB_DIR)/cov/Vtb_top: $(TB_DIR)/inputs.stamp
	$(call tb_build,$(TB_DIR)/cov,--coverage-line)

# planted fault: the stand-in core loses one frame on port 2
$(TB_DIR)/plant/Vtb_top: $(TB_DIR)/inputs.stamp
	$(call tb_build,$(TB_DIR)/plant,+define+STUB_PLANT_DROP)

tb-build: $(TB_DIR)/obj/Vtb_top

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A failed build still runs the list, so that every test is reported failed.
tb-short:
	-@$(MAKE) --no-print-directory $(TB_DIR)/obj/Vtb_top
	python3 $(TB_TOP)/run_tests.py --jobs $(TB_JOBS) $(TB_DIR)/obj/Vtb_top \
	  --known-misses tests/cases/tb_known_misses.txt \
	  tests/cases/tb_short.txt $(TB_DIR)/logs/short $(TB_ARGS)

tb-full:
	-@$(MAKE) --no-print-directory $(TB_DIR)/obj/Vtb_top
	python3 $(TB_TOP)/run_tests.py --jobs $(TB_JOBS) $(TB_DIR)/obj/Vtb_top \
	  --known-misses tests/cases/tb_known_misses.txt \
	  tests/cases/tb_full.txt $(TB_DIR)/logs/full $(TB_ARGS)

# the power-up tests from random flop values, start seeds 1 to 8 of the
# full list
TB_STARTS := $(foreach test,power_up power_up_no_ref_a power_up_no_ref_b,\
               $(foreach seed,1 2 3 4 5 6 7 8,$(test).start$(seed)))

tb-power-up:
	-@$(MAKE) --no-print-directory $(TB_DIR)/obj/Vtb_top
	python3 $(TB_TOP)/run_tests.py --jobs $(TB_JOBS) $(TB_DIR)/obj/Vtb_top \
	  --only $(shell echo $(TB_STARTS) | tr ' ' ,) --known-misses tests/cases/tb_known_misses.txt \
	  tests/cases/tb_full.txt $(TB_DIR)/logs/power_up $(TB_ARGS)

# The short list and the PHY set-up of the full list, which no short test
# reaches. The report fails below TB_COVERAGE_MIN percent of the RTL's lines.
TB_COVERAGE_MIN ?= 90

tb-coverage:
	-@$(MAKE) --no-print-directory $(TB_DIR)/cov/Vtb_top
	rm -rf $(TB_DIR)/cov/data
	python3 $(TB_TOP)/run_tests.py --jobs $(TB_JOBS) --coverage-dir $(TB_DIR)/cov/data \
	  $(TB_DIR)/cov/Vtb_top tests/cases/tb_short.txt $(TB_DIR)/logs/coverage $(TB_ARGS) || true
	python3 $(TB_TOP)/run_tests.py --jobs $(TB_JOBS) --coverage-dir $(TB_DIR)/cov/data \
	  --only mdio_setup $(TB_DIR)/cov/Vtb_top tests/cases/tb_full.txt $(TB_DIR)/logs/coverage \
	  $(TB_ARGS) || true
	python3 $(TB_TOP)/coverage_report.py --filelist $(TB_FILELIST) --minimum $(TB_COVERAGE_MIN) \
	  --uncovered $(TB_DIR)/cov/uncovered.txt $(TB_DIR)/cov/data

# The harness must fail on the planted fault, so this target passes only
# when the run fails.
tb-plant:
	-@$(MAKE) --no-print-directory TB_FILELIST=$(TB_TOP)/stub/files.f $(TB_DIR)/plant/Vtb_top
	@if python3 $(TB_TOP)/run_tests.py --jobs $(TB_JOBS) --only mixed_sizes,unicast \
	  $(TB_DIR)/plant/Vtb_top tests/cases/tb_short.txt $(TB_DIR)/logs/plant; then \
	  echo "planted frame loss not detected"; exit 1; \
	else echo "planted frame loss detected"; fi

TEST_TARGETS += tb-short
FULL_TARGETS += tb-full tb-coverage
