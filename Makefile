# Pecos-DIR directory slice

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all bench ci ci-signoff model signoff own-checks clean
all: place

# Run the bench on the RTL through sign-off
bench:
	signoff run signoff/dir_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Check the RTL, bench, coverage and mutants through sign-off
ci-signoff:
	signoff run signoff/dir_slice.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# Run every CI check, the sign-off part beside the flow
ci:
	$(MAKE) ci-signoff > $(BUILD)/ci-signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$signoff_job; signoff_status=$$?; \
	cat $(BUILD)/ci-signoff.log; \
	echo "ci: flow exit $$flow_status, sign-off exit $$signoff_status"; \
	test $$flow_status -eq 0 -a $$signoff_status -eq 0

# Build every result to GDS, then run the whole sign-off and the project's own checks
# Every part runs even when an earlier one fails, and the summary gives each verdict.
SIGNOFF_OUT := $(BUILD)/signoff/dir_slice
signoff:
	$(MAKE) gds handoff THREADS=$(THREADS)
	signoff run signoff/dir_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1; \
	  signoff_status=$$?; tail -40 $(BUILD)/signoff.log; \
	$(MAKE) own-checks > $(BUILD)/own-checks.log 2>&1; own_status=$$?; \
	grep "^own-checks:" $(BUILD)/own-checks.log; \
	echo "signoff: $$(tail -1 $(BUILD)/signoff.log)"; \
	echo "signoff: own checks exit $$own_status"; \
	test $$signoff_status -eq 0 -a $$own_status -eq 0

# Run the project's own checks and their bad cases, each to the end
OWN_CHECKS := check-floorplan check-floorplan-cases checks checks-cases check-handoff check-handoff-cases
own-checks:
	status=0; for target in $(OWN_CHECKS); do \
	  if $(MAKE) $$target THREADS=$(THREADS); then echo "own-checks: $$target PASS"; \
	  else echo "own-checks: $$target FAIL"; status=1; fi; \
	done; exit $$status

include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
