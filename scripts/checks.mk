# Project checks beside the sign-off command

CHECKS_DIR     := $(BUILD)/checks
CHECK_THREADS  ?= 2
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit

# Inputs, the final results unless set
SCAN_NETLIST        ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS         ?= $(FLOW_DIR)/scan_chains.tsv
SLVT_DATABASE       ?= $(FLOW_DIR)/6_final.odb
SLVT_NETLIST        ?= $(FLOW_DIR)/1_synth.v
CLOCK_TREE_DATABASE ?= $(FLOW_DIR)/6_final.odb
CLOCK_TREE_SPEF     ?= $(firstword $(wildcard $(CLOCK_TREE_DATABASE:.odb=_slow.spef) $(CLOCK_TREE_DATABASE:.odb=.spef)))

# Bad inputs
NO_TREE_DATABASE ?= $(FLOW_DIR)/3_place.odb

CHECKS := scan-shift reset-xcheck check-slvt check-clock-tree

.PHONY: checks checks-cases clock-tree-corners $(CHECKS) $(addprefix case-,$(CHECKS))

# Scan shift through every chain of the gate netlist
scan-shift:
	python3 scripts/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --platform $(PLATFORM_DIR) --out $(CHECKS_DIR)/scan_shift

# Four-state reset simulation of the RTL
reset-xcheck:
	python3 scripts/reset_xcheck/reset_xcheck.py --platform $(PLATFORM_DIR) --out $(CHECKS_DIR)/reset_xcheck

# SLVT share of the database and the synthesized netlist
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(SLVT_DATABASE) NETLIST=$(SLVT_NETLIST) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/check_slvt.log scripts/check_slvt.tcl

# Clock tree insertion delay and skew at the slow corner
check-clock-tree: $(LIB_DIR)/.done $(VIEWS_DIR)/fakeregfile_128x64.lib
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(CLOCK_TREE_DATABASE) SPEF="$(CLOCK_TREE_SPEF)" REPORT=$(CHECKS_DIR)/clock_tree_skew.rpt \
	  SDC_FILE=constraints/dir_slice_func.sdc FLOW_SCRIPTS=flow/scripts PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_DIR=$(VIEWS_DIR) LIB_DIR=$(LIB_DIR) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/check_clock_tree.log scripts/check_clock_tree.tcl

# The same measurement at TT and FF, with the same bounds, for the record; the plan holds the
# tree to its targets at SS, so these runs are not among the checks
CLOCK_TREE_CORNERS := TT FF
clock-tree-corners: $(LIB_DIR)/.done $(VIEWS_DIR)/fakeregfile_128x64.lib
	@mkdir -p $(CHECKS_DIR)
	status=0; for corner in $(CLOCK_TREE_CORNERS); do \
	  DATABASE=$(CLOCK_TREE_DATABASE) SPEF="$(CLOCK_TREE_SPEF)" REPORT=$(CHECKS_DIR)/clock_tree_skew_$$corner.rpt \
	    CORNER=$$corner SDC_FILE=constraints/dir_slice_func.sdc FLOW_SCRIPTS=flow/scripts PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEWS_DIR=$(VIEWS_DIR) LIB_DIR=$(LIB_DIR) \
	    $(CHECK_OPENROAD) -log $(CHECKS_DIR)/check_clock_tree_$$corner.log scripts/check_clock_tree.tcl > /dev/null || status=1; \
	  grep "^check-clock-tree: corner\|insertion delay over\|skew over all\|PASS\|FAIL" $(CHECKS_DIR)/check_clock_tree_$$corner.log; \
	done; exit $$status

# Run every check, carrying on past a failure
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS, all $(words $(CHECKS)) checks"

# Bad cases
# Each case must make its check fail with the expected message, so that a check that
# cannot run is not taken for one that caught the fault.
CASES_DIR := $(CHECKS_DIR)/cases

define expect_failure
	@mkdir -p $(CASES_DIR)
	@echo "checks-cases: $(1) must fail"
	@if $(3) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "checks-cases: $(1) passed its check, see $(CASES_DIR)/$(1).log"; exit 1; \
	fi
	@grep -E -q "$(2)" $(CASES_DIR)/$(1).log || \
	  { echo "checks-cases: $(1) failed for another reason, see $(CASES_DIR)/$(1).log"; tail -3 $(CASES_DIR)/$(1).log; exit 1; }
	@grep -E "$(2)" $(CASES_DIR)/$(1).log | head -3
endef

case-scan-shift:
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/scan_shift_swapped_si.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASES_DIR)/scan_swapped_si.v
	$(call expect_failure,scan_shift_swapped_si,FAIL chain (3|7): length [0-9]+ measured,\
	  python3 scripts/scan_shift/scan_shift.py --netlist $(CASES_DIR)/scan_swapped_si.v --chains $(SCAN_CHAINS) \
	  --platform $(PLATFORM_DIR) --out $(CASES_DIR)/scan_shift)

case-reset-xcheck:
	@rm -rf $(CASES_DIR)/reset_rtl
	@mkdir -p $(CASES_DIR)/reset_rtl
	cp -r rtl $(CASES_DIR)/reset_rtl/
	patch -s -p1 -d $(CASES_DIR)/reset_rtl < tests/cases/reset_xcheck_no_pointer_reset.patch
	$(call expect_failure,reset_xcheck_no_pointer_reset,FAIL rtr_rsp_valid unknown,\
	  python3 scripts/reset_xcheck/reset_xcheck.py --sources $(CASES_DIR)/reset_rtl --platform $(PLATFORM_DIR) \
	  --out $(CASES_DIR)/reset_xcheck)

case-check-slvt:
	$(call expect_failure,slvt_too_many,SLVT share [0-9.]+% is above,\
	  DATABASE=$(SLVT_DATABASE) NETLIST=$(SLVT_NETLIST) CASE=tests/cases/slvt_too_many.tcl \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl)

case-check-clock-tree: $(LIB_DIR)/.done $(VIEWS_DIR)/fakeregfile_128x64.lib
	$(call expect_failure,clock_tree_none,clk_core has no clock tree,\
	  DATABASE=$(NO_TREE_DATABASE) SPEF= REPORT=$(CASES_DIR)/clock_tree_none_skew.rpt \
	  SDC_FILE=constraints/dir_slice_func.sdc FLOW_SCRIPTS=flow/scripts PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_DIR=$(VIEWS_DIR) LIB_DIR=$(LIB_DIR) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl)

checks-cases: $(addprefix case-,$(CHECKS))
	@echo "checks-cases: PASS, every bad case failed its check as expected"
