# ============================================================================
# lint.mk  RTL lint and constraint checks
# ============================================================================

LINT_DIR := $(BUILD)/lint

.PHONY: lint-rtl lint-constraints constraints-check-test

lint-rtl:
	mkdir -p $(LINT_DIR)
	verilator --lint-only -Wall -Wno-fatal --top-module psw_core -Irtl/common -Irtl/ingress -Irtl/egress \
	    -Irtl/realign -Irtl/port -Irtl/ctrl \
	    flow/lint.vlt -f rtl/files.f > $(LINT_DIR)/lint.log 2>&1; \
	    echo "verilator exit $$?" >> $(LINT_DIR)/lint.log
	python3 flow/check_lint.py $(LINT_DIR)/lint.log

lint-constraints:
	python3 flow/check_constraints.py flow/clocks.py $(LPF) flow/route_clocks.py

# the constraint check on the committed files and on broken copies of them
constraints-check-test:
	python3 flow/test_check_constraints.py $(BUILD)/constraints_check

LINT_TARGETS += lint-rtl lint-constraints constraints-check-test
