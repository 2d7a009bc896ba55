# Pecos-DIR directory slice

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all bench ci ci-signoff model signoff clean
all: place

# Run the bench on the RTL through sign-off
bench:
	signoff run signoff/dir_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Check the RTL, bench and mutants through sign-off
ci-signoff:
	signoff run signoff/dir_slice.toml -j 6 --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

# Run every CI check, the sign-off part beside the flow
ci:
	$(MAKE) ci-signoff > $(BUILD)/ci-signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$signoff_job; signoff_status=$$?; \
	cat $(BUILD)/ci-signoff.log; \
	echo "ci: flow exit $$flow_status, sign-off exit $$signoff_status"; \
	test $$flow_status -eq 0 -a $$signoff_status -eq 0

include model/model.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
