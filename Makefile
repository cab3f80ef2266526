SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/mmu.toml

include $(wildcard mk/*.mk)

.PHONY: all ci check-function

all: place

# function checks on the RTL and bench
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: check-function ci-place
